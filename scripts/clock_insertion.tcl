# core_clk insertion and skew over both levels, flat, at the slow corner in functional mode
set tag CLOCK
set ::env(FLAT_MODE) func
set ::env(FLAT_CORNER) slow
set ::env(FLAT_CLOCKS) propagated
source [file dirname [info script]]/flat_load.tcl

set insertion_limit [env_or CLOCK_INSERTION_MAX_NS 3.5]
set skew_limit [env_or CLOCK_SKEW_MAX_NS 0.6]

# sinks
# Every register clock pin that core_clk reaches in this mode: flops, the scan lockup latches and the SRAM
# clock pins. Clock gates are part of the tree, not sinks. A pin of a two-port SRAM whose other port runs
# on vin_clk counts only if it is on core_clk itself.
set latches {}
foreach pin [all_registers -clock core_clk -level_sensitive -clock_pins] {
  lappend latches [get_full_name $pin]
}

# arrivals
# The arrival is the late one of the rising edge from the core_clk port, with the constraints' 5% derate.
# A pin property read before the design is timed crashes this OpenSTA, so the slack is asked for first.
sta::worst_slack -max
set arrivals [dict create]
foreach pin [all_registers -clock core_clk -clock_pins] {
  if {"core_clk" ni [lmap clock [get_property $pin clocks] {get_full_name $clock}]} {
    continue
  }
  set name [get_full_name $pin]
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match RM_IHPSG13_* $master]} {
    set kind sram
  } elseif {$name in $latches} {
    set kind latch
  } else {
    set kind flop
  }
  set level [expr {[string match u_edi/* $name] ? "partition" : "chip"}]
  # Spare clusters are reported apart: their leaves are padded up to the target and never set it.
  if {[regexp {^(u_edi/)?spare[0-9]+_} $name]} {
    set kind spare
  }
  dict lappend arrivals $kind,$level [list [get_property $pin arrival_max_rise] $name]
}

proc spread {entries} {
  set sorted [lsort -real -index 0 $entries]
  set times [lmap entry $sorted {lindex $entry 0}]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [list [lindex $sorted 0] [lindex $sorted end] $mean]
}

set all {}
set flops {}
set spares {}
foreach key {flop,chip flop,partition latch,chip latch,partition spare,chip spare,partition} {
  if {![dict exists $arrivals $key]} {
    continue
  }
  set entries [dict get $arrivals $key]
  lassign [spread $entries] first last mean
  lassign [split $key ,] kind level
  puts [format "CLOCK %s %s: %d pins, %.3f to %.3f ns, mean %.3f, spread %.3f (latest %s)" $level \
    [dict get {flop flops latch latches spare "spare registers"} $kind] \
    [llength $entries] [lindex $first 0] [lindex $last 0] $mean [expr {[lindex $last 0] - [lindex $first 0]}] \
    [lindex $last 1]]
  if {$kind eq "spare"} {
    lappend spares {*}$entries
    continue
  }
  lappend all {*}$entries
  if {$kind eq "flop"} {
    lappend flops {*}$entries
  }
}
foreach key {sram,chip sram,partition} {
  if {[dict exists $arrivals $key]} {
    foreach entry [lsort -index 1 [dict get $arrivals $key]] {
      puts [format "CLOCK SRAM %s: %.3f ns" [lindex $entry 1] [lindex $entry 0]]
      lappend all $entry
    }
  }
}
if {![llength $flops]} {
  fail "core_clk reaches no flop"
}

# limits
set counted {}
foreach key [lsort [dict keys $arrivals]] {
  lappend counted "[llength [dict get $arrivals $key]] [string map {, " "} $key]"
}
puts "CLOCK counted: [join $counted {, }]"

set latest [lindex [spread $all] 1]
lassign [spread $flops] first last
set insertion [lindex $latest 0]
set skew [expr {[lindex $last 0] - [lindex $first 0]}]
puts [format "CLOCK insertion %.3f ns at %s (limit %.2f)" $insertion [lindex $latest 1] $insertion_limit]
puts [format "CLOCK skew over the flops %.3f ns, %s to %s (limit %.2f)" $skew [lindex $first 1] [lindex $last 1] \
  $skew_limit]
if {[llength $spares]} {
  set with_spares [spread [concat $all $spares]]
  lassign [spread [concat $flops $spares]] first_all last_all
  puts [format "CLOCK with the spares: insertion %.3f ns at %s, skew %.3f ns (not judged)" \
    [lindex $with_spares 1 0] [lindex $with_spares 1 1] [expr {[lindex $last_all 0] - [lindex $first_all 0]}]]
}
if {[llength $estimates]} {
  puts "CLOCK estimate: [join $estimates {, }]"
}

set missed {}
if {$insertion > $insertion_limit} {
  lappend missed insertion
}
if {$skew > $skew_limit} {
  lappend missed skew
}
if {[llength $missed]} {
  puts "CLOCK FAIL: [join $missed { and }] over the limit"
  exit 1
}
puts "CLOCK PASS"
