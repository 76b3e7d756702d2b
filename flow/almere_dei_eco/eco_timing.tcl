# Late change, second round: the new logic repaired against the extraction of the routed first round
# (CHIP_SPEF_SLOW and CHIP_SPEF_FAST), with every frozen cell and net held
source flow/almere_dei/load.tcl
package require json
set stage_in $::env(ECO_TIMING_IN)
set stage_out $::env(ECO_TIMING_OUT)
eco_session $stage_in
set block [ord::get_db_block]

set file [open $chip_dir/eco_patch.json]
set patch [json::json2dict [read $file]]
close $file
set registers [lmap name [dict get $patch new_registers] {string map {[ \\[ ] \\]} $name}]

eco_start

# New cells are the patch's registers and every cell named eco_
set new_insts {}
set frozen_insts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match *eco_* $name] || $name in $registers} {
    lappend new_insts $inst
  } elseif {![string match FILLER_* $name]} {
    lappend frozen_insts $inst
  }
}
puts "new cells: [llength $new_insts], frozen cells: [llength $frozen_insts]"

set new_nets [dict create]
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      dict set new_nets [$iterm getNet] 1
    }
  }
}
set marks {}
foreach inst $frozen_insts {
  lappend marks $inst [$inst isDoNotTouch]
  $inst setDoNotTouch 1
}
foreach net [$block getNets] {
  if {![dict exists $new_nets $net] && [$net getSigType] ni {POWER GROUND}} {
    lappend marks $net [$net isDoNotTouch]
    $net setDoNotTouch 1
  }
}

# Buffer removal is left out: on this database the resizer's unbuffer move crashed (stitchTrees, signal
# 11), and the new logic has only the buffers that synthesis and the first round gave it.
repair_design
repair_timing -setup -setup_margin 0.3 -skip_buffer_removal
repair_timing -hold -hold_margin 0.05 -skip_buffer_removal

set status [dict create]
foreach inst $frozen_insts {
  dict set status $inst [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
detailed_placement
dict for {inst placement} $status {
  $inst setPlacementStatus $placement
}
global_connect
foreach {object mark} $marks {
  $object setDoNotTouch $mark
}
report_scenes "after the second round (changed nets estimated)"

set renamed 0
foreach inst [$block getInsts] {
  if {![dict exists $status $inst] && ![string match *eco_* [$inst getName]]
      && [$inst getName] ni $registers && ![string match FILLER_* [$inst getName]]} {
    $inst rename eco_[$inst getName]
    incr renamed
  }
}
puts "repair cells renamed: $renamed"

eco_finish $stage_out 0
