# Chip timing repair after the tree: setup and hold in both modes at both corners
source [file dirname [info script]]/load.tcl
chip_load_modes 4_1_cts {} [chip_repair_sdc]
set block [ord::get_db_block]
set reports $chip_dir/reports

set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_slgcp_1}
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set_wire_rc -clock -layer Metal4

estimate_parasitics -placement
foreach scene {func_slow func_fast shift_slow shift_fast} {
  puts "before repair, $scene"
  report_checks -path_delay max -scenes $scene -format slack_only
  report_checks -path_delay min -scenes $scene -format slack_only
}

# Scan shift runs the video and SCLK trees on core_clk, about 2 ns apart, so its hold repair works on
# the functional paths between them too, against their functional setup.
set tree_cells [hold_tree_cells]
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.1
detailed_placement
optimize_mirroring
check_placement -verbose
release_tree_cells $tree_cells
estimate_parasitics -placement

# supplies of the cells added since the grid
global_connect
write_db $chip_dir/4_2_repair.odb

foreach scene {func_slow func_fast shift_slow shift_fast} {
  puts "after repair, $scene"
  report_checks -path_delay max -scenes $scene -format slack_only
  report_checks -path_delay min -scenes $scene -format slack_only
}
report_checks -path_delay max -scenes func_slow -group_path_count 10 -fields {fanout capacitance slew} -digits 3 \
  > $reports/4_cts_setup.rpt
report_checks -path_delay min -scenes func_fast -group_path_count 10 -digits 3 > $reports/4_cts_hold.rpt
report_checks -path_delay min -scenes shift_fast -group_path_count 10 -digits 3 > $reports/4_cts_shift_hold.rpt
report_tns
report_design_area
