# Chip detailed route: filler cells first, then the router on the global route's guides
source [file dirname [info script]]/load.tcl
chip_load 5_grt constraints/almere_dei_func_scan.sdc
set block [ord::get_db_block]
set reports $chip_dir/reports

set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
read_guides $chip_dir/5_grt.guide

# Plain filler cells only, placed before routing: the kit's decap cells break M1.b beside some cells.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement
global_connect

detailed_route -output_drc $reports/6_route_drc.rpt -output_maze $reports/6_route_maze.log -verbose 1
check_antennas -report_file $reports/6_route_antennas.rpt

write_db $chip_dir/6_1_route.odb
