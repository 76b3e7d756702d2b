# REVISION bits: tie pairs fixed beside a buffer, joined by a Metal2 strap and one Via1 each

set revision_bits 8
set revision_wrapper u_reg_file/u_revision_

# Via1 places in each cell, in um from its origin unturned: inside the output or input pin, and clear of the
# cell's other Metal1 by the spacing rule
set revision_via_points {
  sg13g2_tielo {1.44 0.92}
  sg13g2_tiehi {1.44 2.54}
  sg13g2_buf_1 {0.48 2.095}
}
set revision_bus_y 1.70

# The wrapper's tie cell, as synthesis left it
proc revision_tie_cell {bit} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ${::revision_wrapper}${bit}/* [$inst getName]] &&
        [string match sg13g2_tie* [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "revision bit $bit: [llength $found] tie cells in ${::revision_wrapper}${bit}"
  }
  return [lindex $found 0]
}

proc revision_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no output"
}

# Each bit in a row of its own: tie-low, tie-high and the buffer, abutted and fixed. The synthesised tie
# drives the buffer through the select net, and the buffer drives the read multiplexer.
proc place_revision_bits {x_um y_um} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set width [expr {3 * [[$db findMaster sg13g2_buf_1] getWidth]}]
  spare_init
  lassign [spare_find_place $block [ord::microns_to_dbu $x_um] [ord::microns_to_dbu $y_um] $width $::revision_bits] x0 y0
  set row_height [[[lindex $::spare_rows 0] getSite] getHeight]

  for {set bit 0} {$bit < $::revision_bits} {incr bit} {
    set prefix ${::revision_wrapper}${bit}
    set tie [revision_tie_cell $bit]
    set value [string equal [[$tie getMaster] getName] sg13g2_tiehi]
    set output [revision_output $tie]
    set read_net [$output getNet]

    $tie rename $prefix/[expr {$value ? "tie_high" : "tie_low"}]
    set other [odb::dbInst_create $block [$db findMaster [expr {$value ? "sg13g2_tielo" : "sg13g2_tiehi"}]] \
      $prefix/[expr {$value ? "tie_low" : "tie_high"}]]
    set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_1] $prefix/buffer]
    set select [odb::dbNet_create $block $prefix/select]
    $output disconnect
    [$buffer findITerm X] connect $read_net

    set y [expr {$y0 + $bit * $row_height}]
    set row [spare_row_at $block $y $x0 [expr {$x0 + $width}]]
    set x $x0
    foreach inst [list [$block findInst $prefix/tie_low] [$block findInst $prefix/tie_high] $buffer] {
      $inst setOrient [$row getOrient]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      $inst setDoNotTouch 1
      lappend ::spare_obstacles $inst
      set x [expr {$x + [[$inst getMaster] getWidth]}]
    }
    revision_reserve $bit $value
    $select setDoNotTouch 1
    puts [format "revision bit %d: %d, at %.2f %.2f um" $bit $value [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y]]
  }
}

# A Via1 point of a placed cell, in dbu
proc revision_via_point {inst} {
  lassign [dict get $::revision_via_points [[$inst getMaster] getName]] px py
  lassign [$inst getLocation] x y
  if {[$inst getOrient] eq "MX"} {
    set py [expr {[ord::dbu_to_microns [[$inst getMaster] getHeight]] - $py}]
  }
  return [list [expr {$x + [ord::microns_to_dbu $px]}] [expr {$y + [ord::microns_to_dbu $py]}]]
}

# The strap's shapes in dbu: Metal2 rectangles of a comb over both tie outputs and the buffer input, and the
# Via1 centres at the buffer and at the tie that sets the value
proc revision_shapes {bit value} {
  set block [ord::get_db_block]
  set prefix ${::revision_wrapper}${bit}
  set low [$block findInst $prefix/tie_low]
  set high [$block findInst $prefix/tie_high]
  set buffer [$block findInst $prefix/buffer]
  lassign [revision_via_point $low] low_x low_y
  lassign [revision_via_point $high] high_x high_y
  lassign [revision_via_point $buffer] buffer_x buffer_y
  lassign [$low getLocation] cell_x cell_y
  set bus_y [expr {$cell_y + [ord::microns_to_dbu [expr {[$low getOrient] eq "MX" ? 3.78 - $::revision_bus_y : $::revision_bus_y}]]}]
  set half [ord::microns_to_dbu 0.1]
  # Via1's Metal2 reaches 0.145 um either side of its centre
  set reach [ord::microns_to_dbu 0.145]
  set metal2 {}
  foreach {x y} [list $low_x $low_y $high_x $high_y $buffer_x $buffer_y] {
    lappend metal2 [list [expr {$x - $half}] [expr {min($y - $reach, $bus_y - $half)}] \
      [expr {$x + $half}] [expr {max($y + $reach, $bus_y + $half)}]]
  }
  lappend metal2 [list [expr {$low_x - $half}] [expr {$bus_y - $half}] [expr {$buffer_x + $half}] [expr {$bus_y + $half}]]
  set vias [list [list $buffer_x $buffer_y] [expr {$value ? [list $high_x $high_y] : [list $low_x $low_y]}]]
  return [list $metal2 $vias]
}

# A bit's area: its three cells
proc revision_area {bit} {
  set block [ord::get_db_block]
  set prefix ${::revision_wrapper}${bit}
  set low [[$block findInst $prefix/tie_low] getBBox]
  set buffer [[$block findInst $prefix/buffer] getBBox]
  return [list [$low xMin] [$low yMin] [$buffer xMax] [$buffer yMax]]
}

# During the flow each bit is held by routing obstructions in the strap's place, Metal2 for the comb and
# Via1 for the cuts, and its pins stay open. As special wiring, the strap would fail the placement check of
# the buffer beneath it, whose output is joined.
proc revision_reserve {bit value} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  lassign [revision_shapes $bit $value] metal2 vias
  foreach box $metal2 {
    odb::dbObstruction_create $block [$tech findLayer Metal2] {*}$box
  }
  set cut [ord::microns_to_dbu 0.095]
  foreach point $vias {
    lassign $point x y
    odb::dbObstruction_create $block [$tech findLayer Via1] [expr {$x - $cut}] [expr {$y - $cut}] \
      [expr {$x + $cut}] [expr {$y + $cut}]
  }
}

# The obstructions of a bit, and the value that its Via1 obstructions give
proc revision_reserved {bit} {
  set block [ord::get_db_block]
  lassign [revision_area $bit] x0 y0 x1 y1
  set found {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      lappend found $obstruction
    }
  }
  return $found
}

proc revision_reserved_value {bit} {
  set block [ord::get_db_block]
  set prefix ${::revision_wrapper}${bit}
  set values {}
  foreach value {0 1} {
    lassign [lindex [lindex [revision_shapes $bit $value] 1] 1] x y
    foreach obstruction [revision_reserved $bit] {
      set box [$obstruction getBBox]
      if {[[$box getTechLayer] getName] eq "Via1" && ([$box xMin] + [$box xMax]) / 2 == $x &&
          ([$box yMin] + [$box yMax]) / 2 == $y} {
        lappend values $value
      }
    }
  }
  if {[llength $values] != 1} {
    error "revision bit $bit: [llength $values] ties under a Via1 obstruction, expected one"
  }
  return [lindex $values 0]
}

# The grid's via stacks must miss the straps.
proc revision_check_grid {} {
  set block [ord::get_db_block]
  for {set bit 0} {$bit < $::revision_bits} {incr bit} {
    lassign [revision_area $bit] x0 y0 x1 y1
    foreach net [list [$block findNet VDD] [$block findNet VSS]] {
      foreach power_wire [$net getSWires] {
        foreach box [$power_wire getWires] {
          if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0 &&
              ([$box isVia] || [[$box getTechLayer] getName] eq "Metal2")} {
            error "revision bit $bit: supply via or Metal2 of [$net getName] at [$box xMin] [$box yMin] over its strap"
          }
        }
      }
    }
  }
  puts "revision straps clear of the grid: $::revision_bits"
}

# The tie that the select net joins in the final database, or an error unless there is exactly one
proc revision_selected {bit} {
  set block [ord::get_db_block]
  set prefix ${::revision_wrapper}${bit}
  set found {}
  foreach iterm [[$block findNet $prefix/select] getITerms] {
    if {[string match $prefix/tie_* [[$iterm getInst] getName]]} {
      lappend found [$iterm getInst]
    }
  }
  if {[llength $found] != 1} {
    error "revision bit $bit: the select net joins [llength $found] ties, expected one"
  }
  return [lindex $found 0]
}

# The final database: each bit's obstructions become its strap, drawn as the select net's own routing (a
# Metal2 comb from the buffer's Via1 over both tie outputs), and the net joins the tie under the Via1 and
# the buffer. As special wiring the strap failed sign-off's placement check, as above, and sign-off's
# extraction, which reads no special wiring of a signal net.
proc revision_join {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set via [$tech findVia Via1_YY]
  set result 0
  for {set bit 0} {$bit < $::revision_bits} {incr bit} {
    set prefix ${::revision_wrapper}${bit}
    set value [revision_reserved_value $bit]
    foreach obstruction [revision_reserved $bit] {
      odb::dbObstruction_destroy $obstruction
    }
    set low [$block findInst $prefix/tie_low]
    set high [$block findInst $prefix/tie_high]
    set buffer [$block findInst $prefix/buffer]
    set tie [expr {$value ? $high : $low}]
    set select [$block findNet $prefix/select]
    foreach object [list $select $tie $buffer] {
      $object setDoNotTouch 0
    }
    [revision_output $tie] connect $select
    [$buffer findITerm A] connect $select

    lassign [revision_via_point $low] low_x low_y
    lassign [revision_via_point $high] high_x high_y
    lassign [revision_via_point $buffer] buffer_x buffer_y
    lassign [$low getLocation] cell_x cell_y
    set bus_y [expr {$cell_y + [ord::microns_to_dbu [expr {[$low getOrient] eq "MX" ? 3.78 - $::revision_bus_y : $::revision_bus_y}]]}]
    set wire [odb::dbWire_create $select]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    $encoder newPath [$tech findLayer Metal1] ROUTED
    $encoder addPoint $buffer_x $buffer_y
    $encoder addITerm [$buffer findITerm A]
    $encoder addTechVia $via
    $encoder addPoint $buffer_x $bus_y
    set junction [$encoder addPoint $high_x $bus_y]
    $encoder addPoint $low_x $bus_y
    $encoder addPoint $low_x $low_y
    if {!$value} {
      $encoder addTechVia $via
      $encoder addITerm [revision_output $low]
    }
    $encoder newPath $junction
    $encoder addPoint $high_x $high_y
    if {$value} {
      $encoder addTechVia $via
      $encoder addITerm [revision_output $high]
    }
    $encoder end
    foreach object [list $select $tie $buffer] {
      $object setDoNotTouch 1
    }
    set result [expr {$result | ($value << $bit)}]
  }
  puts [format "REVISION 0x%02X joined" $result]
}

# The reverse, for a change on the final database
proc revision_release {} {
  set block [ord::get_db_block]
  for {set bit 0} {$bit < $::revision_bits} {incr bit} {
    set select [$block findNet ${::revision_wrapper}${bit}/select]
    set value [string match */tie_high [[revision_selected $bit] getName]]
    $select setDoNotTouch 0
    foreach iterm [$select getITerms] {
      set inst [$iterm getInst]
      $inst setDoNotTouch 0
      $iterm disconnect
      $inst setDoNotTouch 1
    }
    if {[$select getWire] ne "NULL"} {
      odb::dbWire_destroy [$select getWire]
    }
    $select setDoNotTouch 1
    revision_reserve $bit $value
  }
  puts "revision select nets released"
}
