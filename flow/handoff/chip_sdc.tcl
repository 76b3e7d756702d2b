# Chip constraints of one mode, written out after the flow's own files for that mode are read
source flow/almere_dei/load.tcl
set mode_files [dict get {
  func {constraints/almere_dei.sdc constraints/almere_dei_func_scan.sdc}
  shift {constraints/almere_dei_shift.sdc constraints/almere_dei_shift_scan_en.sdc}
} $::env(HANDOFF_MODE)]
chip_load 6_final [lrange $mode_files 1 end] [lindex $mode_files 0] {slow}

# The routed chip has its clock trees, so the hand-off times it with propagated clocks.
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(HANDOFF_SDC)
