# Almere-DEI chip, scan shift: every domain runs on core_clk through the test clock muxes

# Clock
create_clock -name core_clk -period 50.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.35 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# On-chip variation, 5% each way on cells and wires
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Mode
# Test operation: the clock muxes give the video and SCLK domains core_clk, and the reset
# synchronisers pass rst_n. scan_en stays free here so that the flow times shift and capture.
set_case_analysis 1 [get_ports test_mode]

# Board
set_input_transition 1.0 [all_inputs]
set_load 8.0 [get_ports {vout_clk vout_p0[*] vout_p1[*]}]
set_load 10.0 [get_ports spi_miso]

# Tester, against the rising core_clk edge at the pins
set tester_inputs [get_ports {pa_d[*] pb_d[*] spi_cs_n spi_mosi scan_en}]
set_input_delay -clock core_clk -min 5.0 $tester_inputs
set_input_delay -clock core_clk -max 15.0 $tester_inputs
set_output_delay -clock core_clk -min 0.0 [all_outputs]
set_output_delay -clock core_clk -max 10.0 [all_outputs]

# Reset
# rst_n asserts asynchronously and reaches every reset pin directly in test, so its
# paths are bounded but not held
set_max_delay 11.4 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
