# dei_edi: functional mode, or scan shift where SIGNOFF_SCAN is 1

set scan_shift 0
if {[info exists ::SIGNOFF_SCAN]} {
  set scan_shift $::SIGNOFF_SCAN
} elseif {[info exists ::env(SIGNOFF_SCAN)]} {
  set scan_shift $::env(SIGNOFF_SCAN)
}

# clock (core_clk at the chip), 87.5 MHz in operation and 20 MHz in shift
set period [expr {$scan_shift ? 50.0 : 11.4286}]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.35 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# partition edge
# The timing views are written without a driver on clk (dei_edi_views set), because write_timing_model would
# count it into every arc of the model.
set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs -no_clocks]
if {![info exists ::dei_edi_views]} {
  set_driving_cell -lib_cell sg13g2_buf_4 [get_ports clk]
}
set_load 0.02 [all_outputs]

# test inputs
# The tester holds scan_en high through shift and low in functional operation, where the scan paths are idle.
set_case_analysis $scan_shift [get_ports scan_en]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Data ports are registered just inside the edge and meet a chip-level register on clk outside it. We give the
# chip's wiring and logic 60% of the period and keep the rest for the port buffer. The earliest arrival is a
# register's clock-to-output at the fast corner, and the outside register needs no hold time beyond that.
set port_budget [expr {0.6 * $period}]
set port_min 0.1
set data_inputs [get_ports {in_* cfg_*}]
set_input_delay {*}$outside -max $port_budget $data_inputs
set_input_delay {*}$outside -min $port_min $data_inputs
set_output_delay {*}$outside -max $port_budget [get_ports out_*]
set_output_delay {*}$outside -min 0.0 [get_ports out_*]

# reset
# rst_n comes from the chip's reset synchroniser on clk, so its release is timed by recovery and removal. Outside
# it is one register and a buffered trunk to the partition edge, for which 30% of the period is ample, and the
# rest goes to the tree that fans it out to every flop inside.
set_input_delay {*}$outside -max [expr {0.3 * $period}] [get_ports rst_n]
set_input_delay {*}$outside -min $port_min [get_ports rst_n]

# scan ports
# The chain ends meet the chip's test multiplexers and pads, which get the same share of the period.
set_input_delay {*}$outside -max $port_budget [get_ports scan_in*]
set_input_delay {*}$outside -min $port_min [get_ports scan_in*]
set_output_delay {*}$outside -max $port_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# scan_en changes only between shift and capture, with a whole shift cycle to settle, and test_mode only between
# tests. Their outside delay is that of the pad register alone, which leaves the period to the scan_en tree across
# the partition; the flow times that tree in both states.
set_input_delay {*}$outside $port_min [get_ports {scan_en test_mode}]
