# Usage: in an ORFS config.mk, SYNTH_SCRIPT = flow/common/synth.tcl, SYNTH_CLOCK_GATE = "CELL ENABLE:CLOCK:GATED_CLOCK TEST_PIN", SYNTH_CLOCK_GATE_MIN_FLOPS = N.

# The stock ORFS script infers no clock gates. Registers that share an enable are gated by the kit's clock gate
# just ahead of flop mapping; its test pin is tied low here and joined to scan_en by the scan stage.
# Yosys keeps this procedure when the stock script imports its commands.
proc dfflibmap {args} {
  lassign $::env(SYNTH_CLOCK_GATE) cell pins test_pin
  yosys clockgate -pos $cell $pins -tie_lo $test_pin -min_net_size $::env(SYNTH_CLOCK_GATE_MIN_FLOPS)
  yosys dfflibmap {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl
