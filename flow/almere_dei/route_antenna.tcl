# Antennas left by the detailed router: diodes where fill gives way, then the router again
source [file dirname [info script]]/load.tcl
chip_load 6_1_route constraints/almere_dei_func_scan.sdc
set block [ord::get_db_block]
set reports $chip_dir/reports
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
read_guides $chip_dir/5_grt.guide

# The router's own wiring leaves a few long nets over the cumulative ratio on Metal2.
mend_antennas $fill_cells $reports/6_route_drc.rpt
check_antennas -report_file $reports/6_route_antennas.rpt

write_db $chip_dir/6_route.odb
