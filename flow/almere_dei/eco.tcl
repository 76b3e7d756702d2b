# Chip ECO on the routed database: hold, slew and capacitance against extracted parasitics
source [file dirname [info script]]/load.tcl
chip_load 6_route constraints/almere_dei_func_scan.sdc
set block [ord::get_db_block]
set reports $chip_dir/reports
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_slgcp_1}
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(CHIP_SPEF_SLOW)
read_spef -corner fast $::env(CHIP_SPEF_FAST)
report_checks -path_delay max -scenes slow -format slack_only
report_checks -path_delay min -scenes slow -format slack_only
report_checks -path_delay min -scenes fast -format slack_only

set before [placement_snapshot]

remove_fillers
global_route -start_incremental
set tree_cells [hold_tree_cells]

# The inverter that starts SCLK's falling-edge tree drove 0.44 pF through a long wire. The larger cell
# must be free to move, or it stays off the rows' sites.
set sclk_inverter [$block findInst u_spi/_164_]
$sclk_inverter swapMaster [[ord::get_db] findMaster sg13g2_inv_8]
$sclk_inverter setPlacementStatus PLACED

# Ports A and B were held late at the slow corner: the first hold repair counted on estimated wires.
repair_design
repair_timing -hold -hold_margin 0.05
detailed_placement
release_tree_cells $tree_cells

route_changed $before $fill_cells $reports/6_eco_drc.rpt
check_antennas -report_file $reports/6_eco_antennas.rpt

write_db $chip_dir/6_3_eco.odb
