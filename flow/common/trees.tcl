# Planned reset trees and long-wire drivers, ahead of the general repair at both levels

# The Liberty's fanout limit
set tree_fanout 8

# centre of a pin in um
proc pin_um {iterm} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Pins {pin x y} into groups of at most the fanout limit and at most span_um across, cut along the longer
# side of their box
proc split_pins {pins {span_um Inf}} {
  set xs [lmap pin $pins {lindex $pin 1}]
  set ys [lmap pin $pins {lindex $pin 2}]
  set across [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set up [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $pins] <= $::tree_fanout && $across + $up <= $span_um || [llength $pins] == 1} {
    return [list $pins]
  }
  # cut where the first part fills whole groups, so that leaves come out full
  set sorted [lsort -real -index [expr {$across >= $up ? 1 : 2}] $pins]
  set groups [expr {([llength $sorted] + $::tree_fanout - 1) / $::tree_fanout}]
  set cut [expr {$groups > 1 ? ($groups / 2) * $::tree_fanout : [llength $sorted] / 2}]
  return [concat [split_pins [lrange $sorted 0 [expr {$cut - 1}]] $span_um] \
            [split_pins [lrange $sorted $cut end] $span_um]]
}

# A reset net's loads get leaves of at most eight pins within leaf_span um, each leaf buffer at the middle
# of its pins, and levels above them of at most eight, up to one strong root at the driver (a cell's output
# pin, or the port's own pin). Cells are given for the leaves, the level above and the rest. The repair
# step alone strung up to five buf_1 on such nets, and a leaf over a wide group drove 0.47 pF.
proc reset_tree {net_name {leaf_span 150} {cells {sg13g2_buf_1 sg13g2_buf_4 sg13g2_buf_8}}} {
  set net [get_nets $net_name]
  set pins {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    lappend pins [list $pin {*}[pin_um [sta::sta_to_db_pin $pin]]]
  }
  set tag [string map {/ _} $net_name]
  set level 0
  while {[llength $pins] > $::tree_fanout || ($level == 0 && [llength [split_pins $pins $leaf_span]] > 1)} {
    set cell [lindex $cells [expr {min($level, 2)}]]
    set upper {}
    set count 0
    foreach group [split_pins $pins [expr {$level == 0 ? $leaf_span : "Inf"}]] {
      set x [expr {[tcl::mathop::+ {*}[lmap pin $group {lindex $pin 1}]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap pin $group {lindex $pin 2}]] / [llength $group]}]
      set name reset_${tag}_${level}_$count
      set buffer [insert_buffer -buffer_cell $cell -load_pins [lmap pin $group {lindex $pin 0}] \
        -location [list $x $y] -buffer_name $name -net_name ${name}_net]
      lappend upper [list [get_pins -of_objects $buffer -filter "direction == input"] $x $y]
      incr count
    }
    puts "reset tree $net_name, level $level: $count $cell"
    set pins $upper
    incr level
  }

  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver]} {
    set at [pin_um [sta::sta_to_db_pin [lindex $driver 0]]]
  } else {
    set port [[sta::sta_to_db_net $net] getBTerms]
    if {[llength $port] != 1} {
      error "reset tree $net_name: no driver"
    }
    set box [[lindex [[lindex $port 0] getBPins] 0] getBBox]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set at [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
  insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [lmap pin $pins {lindex $pin 0}] -location $at \
    -buffer_name reset_${tag}_root -net_name reset_${tag}_root_net
}

# Long wires
# A signal net whose pins span more than length_um is not left to a cell of the smallest drive: its driver
# takes the next size up where the Liberty has one, else a buffer goes beside it. Clock nets, held cells
# and fixed cells are left alone.
proc strengthen_long_wires {length_um} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set clock_nets {}
  foreach net [sta::find_all_clk_nets] {
    dict set clock_nets $net 1
  }
  set resized 0
  set buffered 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net isDoNotTouch] || [dict exists $clock_nets $net]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[$inst isDoNotTouch] || [$inst getPlacementStatus] eq "FIRM" || ![regexp {^(sg13g2_\w+)_1$} $master -> base]} {
      continue
    }
    set box [$net getTermBBox]
    set span [expr {([$box dx] + [$box dy]) / double($dbu)}]
    if {$span <= $length_um} {
      continue
    }
    set bigger [[ord::get_db] findMaster ${base}_2]
    if {$bigger ne "NULL"} {
      $inst swapMaster $bigger
      incr resized
    } else {
      set driver_pin [get_pins [string map {[ \\[ ] \\]} [$inst getName]/[[$driver getMTerm] getName]]]
      set loads [get_pins -of_objects [get_nets -of_objects $driver_pin] -filter "direction == input"]
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads -location [pin_um $driver] \
        -buffer_name long_wire_[incr buffered] -net_name long_wire_net_$buffered
    }
    puts [format "long wire %s: %.0f um from %s" [$net getName] $span $master]
  }
  puts "long wires: $resized drivers one size up, $buffered buffers"
}
