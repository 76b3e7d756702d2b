# rst_n's latest arrival at a max_delay endpoint, flat over both levels, in scan shift at the slow corner
set tag RESET
set ::env(FLAT_MODE) shift
set ::env(FLAT_CORNER) slow
set ::env(FLAT_CLOCKS) propagated
source [file dirname [info script]]/flat_load.tcl

set bound [env_or RESET_ARRIVAL_MAX_NS 7.70]

# The arrival counts from the port's edge, as the max_delay does. A pin property read before the design
# is timed crashes this OpenSTA, so the slack is asked for first.
sta::worst_slack -max
set ends [find_timing_paths -from [get_ports rst_n] -path_delay max -group_path_count 100000 \
  -endpoint_path_count 1 -unique_paths_to_endpoint]
if {![llength $ends]} {
  fail "no timed path from rst_n"
}
set arrivals {}
foreach end $ends {
  set last [lindex [get_property $end points] end]
  lappend arrivals [list [get_property $last arrival] [get_full_name [get_property $end endpoint]]]
}
set arrivals [lsort -real -decreasing -index 0 $arrivals]
set partition [lsearch -inline -index 1 $arrivals u_edi/*]
puts [format "RESET %d endpoints; latest %.3f ns at %s (bound %.2f)" [llength $arrivals] \
  [lindex $arrivals 0 0] [lindex $arrivals 0 1] $bound]
if {$partition ne ""} {
  puts [format "RESET latest in the partition: %.3f ns at %s" {*}$partition]
}
foreach entry [lrange $arrivals 0 9] {
  puts [format "RESET %8.3f  %s" {*}$entry]
}
report_checks -from [get_ports rst_n] -to [get_pins [lindex $arrivals 0 1]] -path_delay max -format full \
  -fields {cap slew fanout} -digits 3
if {[llength $estimates]} {
  puts "RESET estimate: [join $estimates {, }]"
}
if {[lindex $arrivals 0 0] > $bound} {
  puts "RESET FAIL"
  exit 1
}
puts "RESET PASS"
