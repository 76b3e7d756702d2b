# dei_edi filler cells and detailed route

source flow/common/kit.tcl
read_kit_libraries {slow fast} {RM_IHPSG13_1P_1024x64_c2_bm_bist}
read_db $::env(EDI_BUILD)/6_grt.odb
source $kit_dir/setRC.tcl
set ::clock_tree_built 1
read_sdc constraints/dei_edi.sdc
set reports $::env(EDI_BUILD)/reports

# filler cells
# Decap cells break rule M1.b next to some cells, so the rows are filled with plain fillers, before routing.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
detailed_route -or_seed 1 -verbose 1 -output_drc $reports/6_route_drc.rpt -drc_report_iter_step 5
check_antennas -report_file $reports/6_route_antennas_before.rpt

write_db $::env(EDI_BUILD)/6_1_droute.odb
