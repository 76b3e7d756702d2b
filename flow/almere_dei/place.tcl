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

# Slew, capacitance and fanout, then legal rows. The resizer leaves nets that case analysis
# holds constant alone, so scan_en and test_mode are freed for the repair.
estimate_parasitics -placement
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design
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
