# dei_edi antenna repair on the routed database

source flow/common/kit.tcl
read_kit_libraries {slow fast} {RM_IHPSG13_1P_1024x64_c2_bm_bist}
read_db $::env(EDI_BUILD)/6_1_droute.odb
source $kit_dir/setRC.tcl
set ::clock_tree_built 1
read_sdc constraints/dei_edi.sdc
set reports $::env(EDI_BUILD)/reports

# Each round of diodes needs the router again. The fillers come out for the diodes and go back after them.
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
  remove_fillers
  repair_antennas sg13g2_antennanp -ratio_margin 10
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  detailed_route -or_seed 1 -verbose 1 -output_drc $reports/6_route_drc.rpt -drc_report_iter_step 5
}
check_antennas -report_file $reports/6_route_antennas.rpt

write_db $::env(EDI_BUILD)/6_route.odb
