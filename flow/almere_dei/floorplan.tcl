# Chip floorplan: die, pad ring, macros, partition and keep-outs
source [file dirname [info script]]/load.tcl
chip_load 1_synth
set block [ord::get_db_block]

# Die and core
# The outline goal allows a square die of 3,490 um: 48% of its 2,790 um core holds the routed standard cells
# of both levels and the nine SRAMs. The plan's coordinates below were drawn for a 2,700 um core (die
# 3,400 um); macros, keep-outs and pads keep their places relative to the core and to the pad edge.
set die_size 3490.0
set core_inset 350.0
set plan_core 2700.0
set core_scale [expr {($die_size - 2 * $core_inset) / $plan_core}]
initialize_floorplan -die_area [list 0 0 $die_size $die_size] \
  -core_area [list $core_inset $core_inset [expr {$die_size - $core_inset}] [expr {$die_size - $core_inset}]] -site CoreSite
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]

# Routing tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Pad ring: 180 um cells behind 70 um bond pads and the seal ring
make_fake_io_site -name IOLibSite -width 1 -height 180
make_fake_io_site -name IOLibCSite -width 180 -height 180
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset 140

# The kit cell inside the wrapper u_pad_NAME
proc pad_cell {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "u_pad_${name}/*" [$inst getName]] && [string match "sg13g2_IOPad*" [[$inst getMaster] getName]]} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != 1} {
    error "pad u_pad_$name: found [llength $found] kit cells"
  }
  return [lindex $found 0]
}

# Pads in order along a row, starting at a position and spaced by a pitch, both in the plan's terms for
# its 3,400 um die, whose usable edge runs from 320 to 3,080 um; each is stretched to this die's edge.
set edge_scale [expr {($die_size - 640.0) / (3400.0 - 640.0)}]
proc place_edge {row start pitch names} {
  global edge_scale
  set position $start
  foreach name $names {
    place_pad -row $row -location [expr {320.0 + ($position - 320.0) * $edge_scale}] [pad_cell $name]
    set position [expr {$position + $pitch}]
  }
  return $position
}

proc bus {name first last} {
  set bits {}
  for {set i $first} {$i <= $last} {incr i} {
    lappend bits ${name}_$i
  }
  return $bits
}

# Port A packs from the south end of the
# west edge with 10 um between pads; the supplies spread over what is left.
set west_signals [concat vin_clk [bus pa_d 0 19]]
set next [place_edge IO_WEST 330 90 $west_signals]
place_edge IO_WEST [expr {$next + 120}] 250 {west_vdd0 west_vss0 west_iovdd0}

# core_clk westmost with port B beside it, then the slow control pins and supplies.
# Core supplies face the partition and history; the IO pair sits by MISO.
set next [place_edge IO_SOUTH 330 90 [concat core_clk [bus pb_d 0 9]]]
place_edge IO_SOUTH [expr {$next + 20}] 134 {
  south_vdd0 south_vss0 spi_sclk spi_cs_n spi_mosi spi_miso south_iovdd0 south_iovss0
  rst_n scan_en test_mode south_vdd1 south_vss1
}

# Output edges at an even 115 um pitch, with the IO supplies among the switching outputs.
# vout_clk sits at the north-east corner, nearest both output buses and the output logic.
place_edge IO_EAST 337.5 115 [concat [bus vout_p0 0 6] east_iovdd0 [bus vout_p0 7 13] east_iovss0 \
  [bus vout_p0 14 19] east_iovdd1 vout_clk]
place_edge IO_NORTH 337.5 115 [concat north_vdd0 north_vss0 [bus vout_p1 0 9] north_iovss0 \
  [bus vout_p1 10 19] north_iovdd0]

# Ring supplies join their nets as the pads abut
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

place_corners sg13g2_Corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 \
    sg13g2_Filler400 sg13g2_Filler200
}
global_connect
connect_by_abutment
set pad_cells {}
foreach inst [$block getInsts] {
  if {[string match "sg13g2_IOPad*" [[$inst getMaster] getName]]} {
    lappend pad_cells [$inst getName]
  }
}
place_bondpad -bond bondpad_70x70 $pad_cells -offset {5.0 -70.0}
remove_io_rows

# Macros, in um from the core's south-west corner: the plan's places scaled with the core (sc), except
# that the north row keeps the plan's 40 um between its SRAMs, since wider gaps leave slivers of rows
# between the halos that the grid can't reach. Every SRAM's pins lie on its
# south edge before turning: MX faces them north, R90 faces them west.
proc sc {value} {
  return [expr {$value * $::core_scale}]
}
proc place_at {pattern master x y orient} {
  global core_x core_y
  set x [expr {round($x / 0.48) * 0.48}]
  set y [expr {round($y / 0.42) * 0.42}]
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != 1} {
    error "$pattern of $master: found [llength $found]"
  }
  # odb rather than place_macro, which checks a turned macro against the core unturned
  set inst [[ord::get_db_block] findInst [lindex $found 0]]
  $inst setOrient $orient
  $inst setLocation [ord::microns_to_dbu [expr {$core_x + $x}]] [ord::microns_to_dbu [expr {$core_y + $y}]]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "%s %s at (%.2f, %.2f) (%.2f, %.2f)" [$inst getName] $orient \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

# Partition west of the history channel; the live line enters at its south-west corner
place_at u_edi dei_edi [sc 60] [sc 540] R0

# History SRAMs face the channel between them
place_at *hist0* RM_IHPSG13_1P_2048x64_c2_bm_bist [sc 1460] [sc 60] MX
place_at *hist1* RM_IHPSG13_1P_2048x64_c2_bm_bist [sc 1460] [sc 1047] R0

# Output buffer: a north row facing the band above the partition, and OB3 turned on the east
place_at *ob0* RM_IHPSG13_2P_1024x32_c2_bm_bist [sc 60] [sc 2254] R0
place_at *ob1* RM_IHPSG13_2P_1024x32_c2_bm_bist [expr {[sc 60] + 725.5}] [sc 2254] R0
place_at *ob2* RM_IHPSG13_2P_1024x32_c2_bm_bist [expr {[sc 60] + 1451}] [sc 2254] R0
place_at *ob3* RM_IHPSG13_2P_1024x32_c2_bm_bist [sc 2254] [sc 1714] R90

# Halos: no rows and a hard placement blockage 30 um round every macro. The gap between OB2 and OB3
# (131 um on this core, 58 um in the plan) keeps rows in its middle for the buffers of the wires through it.
# The global placer ignores cut rows, hence the blockages.
set halo 30
cut_rows -halo_width_x $halo -halo_width_y $halo
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set margin [ord::microns_to_dbu $halo]
    odb::dbBlockage_create $block [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
  }
}

# Port registers beside their pads, held in place. An output pad's register may sit behind the
# scan output select (vout_p0[7:0]).
proc is_flop {inst} {
  return [string match {sg13g2_*df*} [[$inst getMaster] getName]]
}

# The flops that drive an output pad's core pin through at most three gates
proc driving_flops {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_flop $inst]} {
      lappend found $inst
    } elseif {$depth > 0 && ![[$inst getMaster] isPad]} {
      foreach input [$inst getITerms] {
        if {[$input getIoType] eq "INPUT" && [$input getNet] ne "NULL"} {
          lappend found {*}[driving_flops [$input getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return $found
}

proc port_registers {pad} {
  set input [$pad findITerm p2c]
  if {$input ne "NULL" && [$input getNet] ne "NULL"} {
    set found {}
    foreach iterm [[$input getNet] getITerms] {
      if {[is_flop [$iterm getInst]] && [[$iterm getMTerm] getName] eq "D"} {
        lappend found [$iterm getInst]
      }
    }
    return $found
  }
  set output [$pad findITerm c2p]
  if {$output ne "NULL" && [$output getNet] ne "NULL"} {
    return [lsort -unique [driving_flops [$output getNet] 3]]
  }
  return {}
}

set core [$block getCoreArea]
set site [ord::microns_to_dbu 0.48]
set row_height [ord::microns_to_dbu 3.78]
set rows_in 2
set held 0
foreach pad $pad_cells {
  set registers [port_registers [$block findInst $pad]]
  if {[llength $registers] == 0 || [llength $registers] > 2} {
    continue
  }
  set box [[$block findInst $pad] getBBox]
  set cx [expr {([$box xMin] + [$box xMax]) / 2}]
  set cy [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach inst $registers {
    # room for the scan flop that replaces it
    set width [[[ord::get_db] findMaster sg13g2_sdfrbpq_2] getWidth]
    # Next to the pad's edge of the core, on the site grid, one row or cell width apart
    if {[$box xMax] <= [$core xMin]} {
      set x [expr {[$core xMin] + $site}]
      set y [expr {$cy - $row_height}]
    } elseif {[$box xMin] >= [$core xMax]} {
      set x [expr {[$core xMax] - $width - $site}]
      set y [expr {$cy - $row_height}]
    } elseif {[$box yMax] <= [$core yMin]} {
      set x [expr {$cx - $width}]
      set y [expr {[$core yMin] + $rows_in * $row_height}]
    } else {
      set x [expr {$cx - $width}]
      set y [expr {[$core yMax] - ($rows_in + 1) * $row_height}]
    }
    set x [expr {[$core xMin] + (($x - [$core xMin]) / $site) * $site}]
    set row [expr {($y - [$core yMin]) / $row_height}]
    set y [expr {[$core yMin] + $row * $row_height}]
    $inst setOrient [expr {$row % 2 ? "MX" : "R0"}]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set cy [expr {$cy - 2 * $row_height}]
    set cx [expr {$cx - 2 * $width}]
    incr held
  }
}
puts "port registers held beside their pads: $held"

# Held at low density for the late change at the east end of the history channel
set eco_x [expr {$core_x + 2045 * $core_scale}]
set eco_y [expr {$core_y + 767 * $core_scale}]
create_blockage -region [list $eco_x $eco_y [expr {$eco_x + 200}] [expr {$eco_y + 200}]] -max_density 30

# ABC's buffers go; placement repairs the nets that need them.
remove_buffers

# REVISION bits, beside the register file at the west end of the history channel, between two of the
# grid's straps (17 um from the core's edge and every 30 um), whose via stacks reach Metal1
source [file dirname [info script]]/../common/spares.tcl
source [file dirname [info script]]/revision.tcl
proc macro_um {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      set box [$inst getBBox]
      return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
    }
  }
  error "no macro $pattern"
}
lassign [macro_um *hist0*] hist_x0 hist0_y0 hist_x1 hist0_y1
lassign [macro_um *hist1*] - hist1_y0 - hist1_y1
lassign [macro_um u_edi] edi_x0 edi_y0 edi_x1 edi_y1
lassign [macro_um *ob0*] ob_x0 ob_y0 - -
lassign [macro_um *ob2*] - - ob_x1 -
lassign [macro_um *ob3*] ob3_x0 ob3_y0 ob3_x1 ob3_y1
set channel_y0 [expr {$hist0_y1 + $halo}]
set channel_y1 [expr {$hist1_y0 - $halo}]
set strap_gap_x [expr {$core_x + 17.0 + 30.0 * floor(($hist_x0 + 60.0 - $core_x - 17.0) / 30.0) + 12.0}]
place_revision_bits $strap_gap_x [expr {$channel_y0 + 30.0}]

# spare clusters
# Ten clusters of 21 cells, placed from the macros' outlines. They go in after the buffer removal above,
# which would take their buffers, and their ties are kept from the tie repair below. Each cluster takes
# the clock of the registers around it: the north-east interior's upper cluster and the output channels'
# clusters stand among vin_clk registers, and on core_clk they hung 12 sinks on a long branch of the
# core tree that set its latency target.
set core_clock [[[$block findInst u_pad_core_clk/u_cell] findITerm p2c] getNet]
set video_clock [[[$block findInst u_vin_clk_mux/u_cell] findITerm X] getNet]
set anchors {}
lappend anchors [list history_1 [expr {$hist_x0 + ($hist_x1 - $hist_x0) / 3.0}] [expr {($channel_y0 + $channel_y1) / 2}]]
lappend anchors [list history_2 [expr {$hist_x0 + 2 * ($hist_x1 - $hist_x0) / 3.0}] [expr {($channel_y0 + $channel_y1) / 2}]]
lappend anchors [list motion_blend [expr {$hist_x0 + 10.0}] [expr {$channel_y1 - 30.0}]]
lappend anchors [list spi_registers [expr {$hist_x0 + 10.0}] [expr {$channel_y0 + 5.0}]]
set interior_x [expr {($hist_x1 + $halo + $core_x + $core_scale * $plan_core) / 2 - 18.0}]
lappend anchors [list north_east_1 $interior_x [expr {$hist0_y1 + ($ob3_y0 - $halo - $hist0_y1) / 3.0}]]
lappend anchors [list north_east_2 $interior_x [expr {$hist0_y1 + 2 * ($ob3_y0 - $halo - $hist0_y1) / 3.0}] $video_clock]
lappend anchors [list input_fifo [expr {$edi_x0 + ($edi_x1 - $edi_x0) / 4.0}] [expr {($core_y + $edi_y0 - $halo) / 2}]]
set band_y [expr {($edi_y1 + $halo + $ob_y0 - $halo) / 2 - 8.0}]
lappend anchors [list output_north_1 [expr {$ob_x0 + ($ob_x1 - $ob_x0) / 3.0}] $band_y $video_clock]
lappend anchors [list output_north_2 [expr {$ob_x0 + 2 * ($ob_x1 - $ob_x0) / 3.0}] $band_y $video_clock]
lappend anchors [list output_east [expr {($ob_x1 + $ob3_x0) / 2 - 18.0}] [expr {($ob3_y0 + $ob3_y1) / 2}] $video_clock]
place_spare_clusters $core_clock $anchors

# One tie cell for each load, then shared along the macros' pin edges
repair_tie_fanout sg13g2_stdcell_slow_1p08V_125C/sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_stdcell_slow_1p08V_125C/sg13g2_tiehi/L_HI
source [file dirname [info script]]/../common/ties.tcl
share_macro_ties

write_db $chip_dir/2_1_floorplan.odb
