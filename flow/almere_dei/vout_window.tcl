# Video output window against the forwarded vout_clk, one corner a session as sign-off times it
source [file dirname [info script]]/load.tcl
set corner $::env(CHIP_CORNER)
chip_load $::env(CHIP_STAGE) constraints/almere_dei_func_scan.sdc constraints/almere_dei.sdc $corner
set_propagated_clock [all_clocks]
if {[info exists ::env(CHIP_SPEF)]} {
  read_spef $::env(CHIP_SPEF)
} else {
  set_wire_rc -clock -layer Metal4
  estimate_parasitics -placement
}

# The SDC asks for outputs that change 1.0 to 6.5 ns after the clock's edge at the pins, with the
# uncertainty taken from the slack at each end.
set outputs [get_ports {vout_p0[*] vout_p1[*]}]
set late [get_property [lindex [find_timing_paths -to $outputs -path_delay max] 0] slack]
set early [get_property [lindex [find_timing_paths -to $outputs -path_delay min] 0] slack]
puts [format "vout window %s: outputs change %.3f to %.3f ns after vout_clk (limits 1.0 to 6.5), slack %.3f / %.3f" \
  $corner [expr {1.0 + 0.05 + $early}] [expr {6.5 - 0.4 - $late}] $early $late]
report_checks -to $outputs -path_delay min -format full_clock_expanded -digits 3
report_checks -to $outputs -path_delay max -format full_clock_expanded -digits 3

# each output's early slack, for the ECO's delay cells
set slack_file [open $chip_dir/reports/vout_slack_$::env(CHIP_STAGE)_$corner.txt w]
foreach port $outputs {
  set path [lindex [find_timing_paths -to $port -path_delay min] 0]
  puts $slack_file [format "%s %.4f" [get_name $port] [get_property $path slack]]
}
close $slack_file
if {($early < 0 || $late < 0) && ![info exists ::env(CHIP_WINDOW_NO_STOP)]} {
  error "vout window missed at $corner"
}
