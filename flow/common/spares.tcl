# Spare-cell clusters for metal-only fixes, placed and fixed at the floorplan stage
# Usage: source flow/common/spares.tcl; place_spare_clusters CLOCK_NET {{REGION X_UM Y_UM ?CLUSTER_CLOCK_NET?} ...}

# cluster contents: role, cell, clock pin
set spare_contents {
  flop0 sg13g2_sdfrbpq_1 CLK
  flop1 sg13g2_sdfrbpq_1 CLK
  clock_gate sg13g2_slgcp_1 CLK
  latch sg13g2_dllrq_1 GATE_N
  nand0 sg13g2_nand2_1 {}
  nand1 sg13g2_nand2_1 {}
  nand2 sg13g2_nand2_1 {}
  nand3 sg13g2_nand2_1 {}
  nor0 sg13g2_nor2_1 {}
  nor1 sg13g2_nor2_1 {}
  nor2 sg13g2_nor2_1 {}
  nor3 sg13g2_nor2_1 {}
  inv0 sg13g2_inv_1 {}
  inv1 sg13g2_inv_1 {}
  mux0 sg13g2_mux2_1 {}
  mux1 sg13g2_mux2_1 {}
  xor0 sg13g2_xor2_1 {}
  xor1 sg13g2_xor2_1 {}
  aoi0 sg13g2_a21oi_1 {}
  aoi1 sg13g2_a21oi_1 {}
  buf0 sg13g2_buf_1 {}
}

# The kit's Liberty allows a fanout of 8, so the low inputs share several tie cells.
set spare_tie_fanout 8

# Scan pins are left open here: the scan stage joins SCE to scan_en and stitches SCD and Q by location.
set spare_scan_pins {SCD SCE}
set spare_high_pins {RESET_B}

# Packing width of a cluster's rows, in um
set spare_row_width 36.0

proc spare_box_free {block x0 y0 x1 y1} {
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      return 0
    }
  }
  foreach inst $::spare_obstacles {
    set box [$inst getBBox]
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      return 0
    }
  }
  return 1
}

# The row that holds a span [x0, x1) at height y, or NULL
proc spare_row_at {block y x0 x1} {
  foreach row $::spare_rows {
    set box [$row getBBox]
    if {[$box yMin] == $y && [$box xMin] <= $x0 && [$box xMax] >= $x1} {
      return $row
    }
  }
  return NULL
}

# Cells into rows of at most the packing width, largest first; returns the rows' cell lists and the widest fill.
proc spare_pack {masters width} {
  set sorted [lsort -integer -decreasing -index 1 [lmap master $masters {list $master [$master getWidth]}]]
  set rows {}
  set fills {}
  foreach entry $sorted {
    lassign $entry master cell_width
    set placed 0
    for {set i 0} {$i < [llength $rows]} {incr i} {
      if {[lindex $fills $i] + $cell_width <= $width} {
        lset rows $i [concat [lindex $rows $i] [list $master]]
        lset fills $i [expr {[lindex $fills $i] + $cell_width}]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend rows [list $master]
      lappend fills $cell_width
    }
  }
  return [list $rows [tcl::mathfunc::max {*}$fills]]
}

# Lower-left corner of a free block of rows near a point, searched outwards on the site grid
proc spare_find_place {block x y width row_count} {
  set site_width [[[lindex $::spare_rows 0] getSite] getWidth]
  set row_height [[[lindex $::spare_rows 0] getSite] getHeight]
  set origin_x [[$block getCoreArea] xMin]
  set origin_y [[$block getCoreArea] yMin]
  set base_x [expr {$origin_x + (($x - $origin_x) / $site_width) * $site_width}]
  set base_y [expr {$origin_y + (($y - $origin_y) / $row_height) * $row_height}]
  for {set ring 0} {$ring <= 60} {incr ring} {
    # rings of candidate offsets, 10 sites across and one row up at a time
    foreach offset [spare_ring $ring] {
      lassign $offset dx dy
      set x0 [expr {$base_x + $dx * 10 * $site_width}]
      set y0 [expr {$base_y + $dy * $row_height}]
      set x1 [expr {$x0 + $width}]
      set ok 1
      for {set r 0} {$r < $row_count} {incr r} {
        set row_y [expr {$y0 + $r * $row_height}]
        if {[spare_row_at $block $row_y $x0 $x1] eq "NULL"} {
          set ok 0
          break
        }
      }
      if {$ok && [spare_box_free $block $x0 $y0 $x1 [expr {$y0 + $row_count * $row_height}]]} {
        return [list $x0 $y0]
      }
    }
  }
  error "no room for a spare cluster near [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] um"
}

# offsets on the square ring at a given distance
proc spare_ring {ring} {
  if {$ring == 0} {
    return {{0 0}}
  }
  set offsets {}
  for {set d -$ring} {$d <= $ring} {incr d} {
    lappend offsets [list $d $ring] [list $d -$ring]
  }
  for {set d [expr {1 - $ring}]} {$d < $ring} {incr d} {
    lappend offsets [list $ring $d] [list -$ring $d]
  }
  return $offsets
}

# rows, and the cells already placed, for the searches
proc spare_init {} {
  set ::spare_rows [[ord::get_db_block] getRows]
  set ::spare_obstacles {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isPlaced]} {
      lappend ::spare_obstacles $inst
    }
  }
}

proc place_spare_clusters {clock_net anchors} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  spare_init
  set tie_low [$db findMaster sg13g2_tielo]
  set tie_high [$db findMaster sg13g2_tiehi]

  set number 0
  foreach anchor $anchors {
    lassign $anchor region x_um y_um cluster_clock
    if {$cluster_clock eq ""} {
      set cluster_clock $clock_net
    }
    set prefix [format spare%02d $number]
    incr number

    # cells
    set cells {}
    set low_pins {}
    set high_pins {}
    foreach {role cell clock_pin} $::spare_contents {
      set inst [odb::dbInst_create $block [$db findMaster $cell] ${prefix}_$role]
      lappend cells $inst
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![$iterm isInputSignal] || $pin in $::spare_scan_pins} {
          continue
        }
        if {$pin eq $clock_pin} {
          $iterm connect $cluster_clock
        } elseif {$pin in $::spare_high_pins} {
          lappend high_pins $iterm
        } else {
          lappend low_pins $iterm
        }
      }
    }

    # The clock gate's output gets a net of its own, so that the tree's scripts find a gated net with no sinks.
    set gated [odb::dbNet_create $block ${prefix}_gated]
    [[$block findInst ${prefix}_clock_gate] findITerm GCLK] connect $gated

    # ties
    set ties {}
    for {set first 0; set index 0} {$first < [llength $low_pins]} {incr first $::spare_tie_fanout; incr index} {
      set tie [odb::dbInst_create $block $tie_low ${prefix}_tie_low$index]
      set net [odb::dbNet_create $block ${prefix}_low$index]
      [$tie findITerm L_LO] connect $net
      foreach iterm [lrange $low_pins $first [expr {$first + $::spare_tie_fanout - 1}]] {
        $iterm connect $net
      }
      lappend ties $tie
    }
    set tie [odb::dbInst_create $block $tie_high ${prefix}_tie_high0]
    set net [odb::dbNet_create $block ${prefix}_high]
    [$tie findITerm L_HI] connect $net
    foreach iterm $high_pins {
      $iterm connect $net
    }
    lappend ties $tie

    # placement
    set all [concat $cells $ties]
    lassign [spare_pack [lmap inst $all {$inst getMaster}] [ord::microns_to_dbu $::spare_row_width]] rows width
    lassign [spare_find_place $block [ord::microns_to_dbu $x_um] [ord::microns_to_dbu $y_um] $width [llength $rows]] x0 y0
    set free $all
    set row_height [[[lindex $::spare_rows 0] getSite] getHeight]
    for {set r 0} {$r < [llength $rows]} {incr r} {
      set row_y [expr {$y0 + $r * $row_height}]
      set row [spare_row_at $block $row_y $x0 [expr {$x0 + $width}]]
      set x $x0
      foreach master [lindex $rows $r] {
        set at [lsearch -exact [lmap inst $free {$inst getMaster}] $master]
        set inst [lindex $free $at]
        set free [lreplace $free $at $at]
        $inst setOrient [$row getOrient]
        $inst setLocation $x $row_y
        $inst setPlacementStatus FIRM
        lappend ::spare_obstacles $inst
        set x [expr {$x + [$master getWidth]}]
      }
    }

    # The combinational cells and ties stay out of every repair and ECO step. The flops, clock gate and
    # latch stay open to the clock tree, which must join their clock pins.
    foreach inst $all {
      if {![regexp {_(flop[0-9]|clock_gate|latch)$} [$inst getName]]} {
        $inst setDoNotTouch 1
      }
    }
    foreach tie $ties {
      foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal]} {
          [$iterm getNet] setDoNotTouch 1
        }
      }
    }
    puts [format "spare cluster %s %-24s %d cells at %.2f %.2f um, clock %s" $prefix $region [llength $all] \
      [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] [$cluster_clock getName]]
  }
}

# Supplies of every cell. global_connect skips cells marked dont_touch, so the spares and revision ties are
# released for it.
proc global_connect_all {} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      lappend held $inst
    }
  }
  global_connect
  foreach inst $held {
    $inst setDoNotTouch 1
  }
}
