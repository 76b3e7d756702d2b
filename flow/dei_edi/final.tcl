# dei_edi extraction, final timing, and the files for sign-off and the chip

source flow/common/kit.tcl
read_kit_libraries {slow fast} {RM_IHPSG13_1P_1024x64_c2_bm_bist}
read_db $::env(EDI_BUILD)/6_eco.odb
source $kit_dir/setRC.tcl
set ::clock_tree_built 1
read_sdc constraints/dei_edi.sdc
set reports $::env(EDI_BUILD)/reports
source flow/dei_edi/clock_report.tcl

# Written ahead of extraction, which drops the router's patches.
global_connect
write_db $::env(EDI_BUILD)/6_final.odb
write_def $::env(EDI_BUILD)/6_final.def
write_verilog $::env(EDI_BUILD)/6_final.v
write_sdc $::env(EDI_BUILD)/6_final.sdc

# parasitics
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $::env(EDI_BUILD)/6_final.spef
read_spef $::env(EDI_BUILD)/6_final.spef

# reports (setup at the slow corner, hold at both)
report_checks -path_delay max -scenes slow -group_path_count 20 -fields {fanout capacitance slew} \
  -digits 3 > $reports/6_final_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 3 > $reports/6_final_hold.rpt
report_checks -path_delay min -scenes slow -group_path_count 10 -digits 3 > $reports/6_final_hold_slow.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_electrical.rpt
report_checks -path_delay max -scenes slow -format slack_only
report_checks -path_delay min -scenes slow -format slack_only
report_checks -path_delay min -scenes fast -format slack_only
report_tns
report_design_area
write_clock_latency $reports/clock_latency.txt

