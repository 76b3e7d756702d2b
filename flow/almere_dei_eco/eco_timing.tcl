# Late change, timing rounds: the new logic repaired against the extraction of the routed stage before
# (CHIP_SPEF_SLOW and CHIP_SPEF_FAST), with every frozen cell held, and every frozen net but those that the
# reroutes left near their slew or capacitance limit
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
# Frozen nets near their slew or capacitance limit on the extraction of the stage before. The late change's
# router reroutes frozen nets beside the new cells, and on release 2.1's chip it took u_blender/_0000_, a
# nand2_1 over about 900 um, from 2.20 ns to 2.62 ns against 2.51 ns at slow. Every frozen net above 75% of
# a limit is left to repair_design, which holds it within that share, so that sign-off reads it within 80%
# (a history SRAM output that the late change taps read 80.8% on revision C's first build, with 80% here).
# An SRAM output among them gets a buffer beside its pin, since the resizer can't size a macro. Their drivers stay held; their loads
# are released for repair_design alone, since the resizer puts no buffer before a held pin, and each load's
# own nets stay held, so that it is not resized. The masters of all frozen cells are compared after the
# repairs, and a change stops the stage.
set margin 0.25
set checked_pins 0
set slew_nets [dict create]
foreach check {max_slew max_capacitance} {
  sta::redirect_string_begin
  report_check_types -$check -max_count 1000 -digits 3 -scenes {func_slow func_fast shift_slow shift_fast}
  set report [sta::redirect_string_end]
  set pins 0
  foreach line [split $report "\n"] {
    if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)} $line -> pin limit value slack]} {
      continue
    }
    incr pins
    if {$limit <= 0 || $value <= (1.0 - $margin) * $limit} {
      continue
    }
    # The net is taken from the pin's own database object: a net named with a bus index, such as an
    # SRAM's data output, is not found again by its timing name. Ports and the pads' outside pins carry
    # the board's loads, which lie above the pads' limits by specification, and are left alone. A bracket
    # in an instance name is escaped, while a macro's bus pin (an SRAM's A_DOUT[3]) is found only as written.
    set name [string map {[ \\[ ] \\]} $pin]
    set pin_object [get_pins -quiet $name]
    if {[llength $pin_object] != 1} {
      set pin_object [get_pins -quiet $pin]
    }
    if {[llength $pin_object] != 1} {
      if {[llength [get_ports -quiet $name]] == 1} {
        continue
      }
      error "frozen net check: no single pin $pin"
    }
    set iterm [sta::sta_to_db_pin $pin_object]
    if {[[[$iterm getInst] getMaster] isPad]} {
      continue
    }
    set net [$iterm getNet]
    if {$net ne "NULL" && ![dict exists $new_nets $net]} {
      set share [expr {$value / $limit}]
      dict set slew_nets $net [expr {max($share, [dict exists $slew_nets $net] ? [dict get $slew_nets $net] : 0)}]
    }
  }
  if {$pins == 0} {
    error "no pin read from the $check report:\n$report"
  }
  incr checked_pins $pins
}
dict for {net share} $slew_nets {
  puts [format "frozen net above %.0f%% of a limit, left to repair: %s (%.0f%% at its worst pin)" \
    [expr {100 * (1.0 - $margin)}] [$net getName] [expr {100 * $share}]]
}
puts "frozen nets above [expr {round(100 * (1.0 - $margin))}]% of a limit: [dict size $slew_nets] (of $checked_pins pins read)"

set marks {}
foreach inst $frozen_insts {
  lappend marks $inst [$inst isDoNotTouch]
  $inst setDoNotTouch 1
}
foreach net [$block getNets] {
  if {![dict exists $new_nets $net] && ![dict exists $slew_nets $net] && [$net getSigType] ni {POWER GROUND}} {
    lappend marks $net [$net isDoNotTouch]
    $net setDoNotTouch 1
  }
}

dict for {net slew} $slew_nets {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      [$iterm getInst] setDoNotTouch 0
    }
  }
}
set masters [dict create]
foreach inst $frozen_insts {
  dict set masters $inst [[$inst getMaster] getName]
}

set insts_before [dict create]
foreach inst [$block getInsts] {
  dict set insts_before $inst 1
}
# Buffer removal is left out: on this database the resizer's unbuffer move crashed (stitchTrees, signal
# 11), and the new logic has only the buffers that the first round gave it.
repair_design -slew_margin [expr {round(100 * $margin)}] -cap_margin [expr {round(100 * $margin)}]
set macro_buffers 0
dict for {net share} $slew_nets {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![[[$driver getInst] getMaster] isBlock]} {
    continue
  }
  set pin [get_pins "[string map {[ \\[ ] \\]} [[$driver getInst] getName]]/[[$driver getMTerm] getName]"]
  lassign [iterm_xy $driver] x y

  # the resizer puts no buffer after a held driver (RSZ-3003), and the SRAM itself does not change
  [$driver getInst] setDoNotTouch 0
  insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects $pin] \
    -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name eco_${stage_out}_macro_out_[incr macro_buffers]
  [$driver getInst] setDoNotTouch 1
}
puts "SRAM outputs buffered: $macro_buffers"
foreach inst $frozen_insts {
  $inst setDoNotTouch 1
}
repair_timing -setup -setup_margin 0.3 -skip_buffer_removal
repair_timing -hold -hold_margin 0.08 -skip_buffer_removal

# The round's own buffers
# The extraction read has no wires for the nets that this round's repair made, so the resizer timed them
# on pin loads alone: on revision C's first build with the history mend the second round split core_reset
# with two buf_1, and one of them drove 0.269 pF on sign-off's extraction, 89.8% of its limit. Those nets
# are repaired once more on wires estimated from their placement, with every other cell and net held.
set round_insts {}
foreach inst [$block getInsts] {
  if {![dict exists $insts_before $inst]} {
    lappend round_insts $inst
  }
}
if {[llength $round_insts]} {
  set round_nets [dict create]
  set round_set [dict create]
  foreach inst $round_insts {
    dict set round_set $inst 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        dict set round_nets [$iterm getNet] 1
      }
    }
  }
  # the loads of those nets are released too, since the resizer puts no buffer before a held pin; their
  # other nets stay held, so that none is resized, and the masters' comparison below holds that
  dict for {net on} $round_nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        dict set round_set [$iterm getInst] 1
      }
    }
  }
  set round_marks {}
  foreach inst [$block getInsts] {
    lappend round_marks $inst [$inst isDoNotTouch]
    $inst setDoNotTouch [expr {![dict exists $round_set $inst]}]
  }
  foreach net [$block getNets] {
    if {![dict exists $round_nets $net] && [$net getSigType] ni {POWER GROUND}} {
      lappend round_marks $net [$net isDoNotTouch]
      $net setDoNotTouch 1
    }
  }
  estimate_parasitics -placement
  repair_design -slew_margin [expr {round(100 * $margin)}] -cap_margin [expr {round(100 * $margin)}]
  foreach {object mark} $round_marks {
    $object setDoNotTouch $mark
  }
}
puts "cells of this round's repair, repaired again on estimated wires: [llength $round_insts]"

set changed 0
dict for {inst master} $masters {
  if {[[$inst getMaster] getName] ne $master} {
    puts "frozen cell resized: [$inst getName] ($master to [[$inst getMaster] getName])"
    incr changed
  }
}
if {$changed} {
  error "$changed frozen cells resized"
}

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
