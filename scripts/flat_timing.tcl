# Flat timing of the chip with the partition's netlist inside, one mode and corner a session
set tag FLAT
source [file dirname [info script]]/flat_load.tcl

set label "$mode $corner"
set path_count [env_or FLAT_PATHS 10]

# whole chip
foreach {check delay} {setup max hold min} {
  set worst($check) [sta::worst_slack -$delay]
  set total($check) [sta::total_negative_slack -$delay]
  set count($check) [sta::endpoint_violation_count $delay]
  puts [format "FLAT %s %s: WNS %.3f ns, TNS %.3f ns, %d endpoints violated" $label $check \
    $worst($check) $total($check) $count($check)]
}
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

# paths across the partition edge
set edge_pins(into) [get_pins u_edi/* -filter "direction == input && name != clk"]
set edge_pins(out_of) [get_pins u_edi/* -filter "direction == output"]
foreach direction {into out_of} {
  foreach {check delay} {setup max hold min} {
    # A later search frees the path ends of an earlier one, and reading those crashes OpenSTA, so the
    # violations are counted first.
    set violated [llength [find_timing_paths -through $edge_pins($direction) -path_delay $delay -slack_max 0 \
      -group_path_count 100000 -endpoint_path_count 1]]
    set ends [find_timing_paths -through $edge_pins($direction) -path_delay $delay \
      -group_path_count $path_count -sort_by_slack]
    set heading "[string map {_ " "} $direction] the partition, $check"
    if {![llength $ends]} {
      puts "FLAT $label $heading: no constrained path"
      continue
    }
    set first [lindex $ends 0]
    puts [format "FLAT %s %s: %.3f ns, %s to %s, %d endpoints violated" $label $heading \
      [get_property $first slack] [get_full_name [get_property $first startpoint]] \
      [get_full_name [get_property $first endpoint]] $violated]
    puts "\nWorst $path_count paths $heading"
    foreach end [lrange $ends 0 [expr {$path_count - 1}]] {
      puts [format "%9.3f  %s -> %s" [get_property $end slack] [get_full_name [get_property $end startpoint]] \
        [get_full_name [get_property $end endpoint]]]
    }
    report_checks -through $edge_pins($direction) -path_delay $delay -format full -fields {cap slew fanout} \
      -from [get_property $first startpoint] -to [get_property $first endpoint]
  }
}

# verdict
if {[llength $estimates]} {
  puts "FLAT $label estimate: [join $estimates {, }]"
}
# FLAT_HOLD_MIN_NS asks for hold margin, as on the kit's Liberty revision 0.1.4
set hold_bound [env_or FLAT_HOLD_MIN_NS 0.0]
if {$worst(setup) < 0 || $worst(hold) < $hold_bound} {
  puts [format "FLAT %s FAIL (hold bound %.3f ns)" $label $hold_bound]
  exit 1
}
puts "FLAT $label PASS"
