# Chip timing model of one corner in functional mode, from the routed database and its extraction
# Each corner has a session of its own: with several corners loaded, write_timing_model gives the fast
# view the slow corner's delays.
source flow/almere_dei/load.tcl
set corner $::env(HANDOFF_CORNER)
chip_load 6_final constraints/almere_dei_func_scan.sdc constraints/almere_dei.sdc [list $corner]
read_spef $::env(HANDOFF_SPEF)
set_propagated_clock [all_clocks]

report_checks -path_delay max -format slack_only
report_checks -path_delay min -format slack_only
write_timing_model -library_name almere_dei_$corner -cell_name almere_dei $::env(HANDOFF_LIB)
