# Chip placement: global placement, scan stitching, electrical repair, legal placement
source [file dirname [info script]]/load.tcl
chip_load 2_floorplan
set block [ord::get_db_block]

set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# Global placement
global_placement -density 0.55 -routability_driven -pad_left 1 -pad_right 1

# supplies of the cells added since the grid
global_connect
write_db $chip_dir/3_1_global.odb

# Scan chains by location, with lockup latches between clock trees
source [file dirname [info script]]/stitch.tcl
read_sdc constraints/almere_dei_func_scan.sdc
# supplies of the cells added since the grid
global_connect
write_db $chip_dir/3_2_scan.odb

# Reset trees
# The rst_n pad's net to the synchronisers, and each synchroniser's output, get planned trees ahead of the
# general repair, whose buf_1 chains had put rst_n's latest reset pin 2 ns later in scan shift than on the
# first layout.
source [file dirname [info script]]/../common/trees.tcl
set reset_nets [list [[[$block findInst u_pad_rst_n/u_cell] findITerm p2c] getNet]]
foreach inst [$block getInsts] {
  if {![regexp {^(u_[a-z_]+_rst_sync)/} [$inst getName] -> sync]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && ![string match $sync/* [$net getName]] &&
        [llength [$net getITerms]] > $tree_fanout + 1} {
      lappend reset_nets $net
    }
  }
}
if {[llength $reset_nets] != 5} {
  error "reset trees: expected the pad's net and four synchroniser outputs, found [lmap net $reset_nets {$net getName}]"
}
foreach net $reset_nets {
  reset_tree [$net getName]
}

# Long wires
# The blender's out_interp wires run about 900 um to the output buffer's FIFO, each from a nand2_1, and
# reached 88% of the slew limit.
strengthen_long_wires 600

# Spare cells are fixed from the floorplan on, and the resizer would size a spare flop in place over its
# neighbour (spare07_flop0, chain 7's last flop, to sdfrbpq_2 for its 3 mm wire to scan_out[7] on
# revision C's chip). A long wire from a spare gets a buffer beside it instead.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set spare_wires 0
foreach inst [$block getInsts] {
  if {![regexp {^spare[0-9]+_} [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    set box [$net getTermBBox]
    if {([$box dx] + [$box dy]) / double($dbu) <= 600} {
      continue
    }
    set driver_pin [get_pins [string map {[ \\[ ] \\]} [$inst getName]/[[$iterm getMTerm] getName]]]
    set loads [get_pins -of_objects [get_nets -of_objects $driver_pin] -filter "direction == input"]
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads -location [pin_um $iterm] \
      -buffer_name spare_wire_[incr spare_wires] -net_name spare_wire_net_$spare_wires
    puts "spare wire [$net getName] from [$inst getName]"
  }
}

# Slew, capacitance and fanout, then legal rows. The resizer leaves nets that case analysis
# holds constant alone, so scan_en and test_mode are freed for the repair. The margins keep every net
# within 80% of its slew and capacitance limits.
estimate_parasitics -placement
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports {test_mode scan_en}]
buffer_macro_outputs macro_out
repair_tie_fanout sg13g2_stdcell_slow_1p08V_125C/sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_stdcell_slow_1p08V_125C/sg13g2_tiehi/L_HI
detailed_placement
optimize_mirroring
check_placement -verbose

# Setup at the slow corner before the clock tree, with ideal clocks
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.1 -skip_last_gasp
buffer_macro_outputs macro_out_setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

# supplies of the cells added since the grid
global_connect
write_db $chip_dir/3_place.odb
save_image -resolution 2 -display_option {Nets/* false} -display_option {Shape\ Types/Routing/* false} \
  $chip_dir/3_place.png
