# Nets nearest their slew and capacitance limits, as a share of the limit, at one scene
# The pads' outside pins are left out: they carry the board's 8 pF and 10 pF, which lie above the pad
# Liberty's limits by specification.
proc outside_pad_pin {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || ![[[$iterm getInst] getMaster] isPad]} {
    return 0
  }
  set net [$iterm getNet]
  return [expr {$net ne "NULL" && [llength [$net getBTerms]] > 0}]
}

proc limit_shares {check scene} {
  sta::redirect_string_begin
  report_check_types -$check -max_count 100000 -digits 4 -scenes $scene
  set report [sta::redirect_string_end]
  set shares {}
  foreach line [split $report "\n"] {
    if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)} $line -> name limit value]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$limit <= 0 || [llength $pin] != 1 || [outside_pad_pin $pin]} {
      continue
    }
    set net_name $name
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net ne "NULL"} {
      set net_name [$net getName]
    }
    lappend shares [list [expr {$value / $limit}] $name $value $limit $net_name]
  }
  if {![llength $shares]} {
    error "no pin read from the $check report at $scene"
  }

  # each net once, at its worst pin
  set nets {}
  set worst {}
  foreach entry [lsort -real -decreasing -index 0 $shares] {
    if {![dict exists $nets [lindex $entry 4]]} {
      dict set nets [lindex $entry 4] 1
      lappend worst $entry
    }
  }
  return $worst
}

# The count highest nets of each check, one line each, and the number above a share
proc report_limit_shares {scene {count 10} {bound 0.8}} {
  foreach check {max_slew max_capacitance} unit {ns pF} {
    set shares [limit_shares $check $scene]
    set over 0
    foreach entry $shares {
      if {[lindex $entry 0] > $bound} {
        incr over
      }
    }
    puts [format "SHARE %s %s: %d nets read, %d above %.0f%%" $check $scene [llength $shares] $over [expr {100 * $bound}]]
    foreach entry [lrange $shares 0 [expr {$count - 1}]] {
      lassign $entry share name value limit net
      puts [format "SHARE %s %5.1f%%  %s at %s  %.4f of %.4f %s" $check [expr {100 * $share}] $net $name $value $limit $unit]
    }
  }
}
