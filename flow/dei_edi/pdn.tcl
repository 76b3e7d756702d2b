# dei_edi power grid: Metal1 rails, TopMetal1 straps and partition pins, SRAM straps

source flow/common/kit.tcl
read_kit_libraries {slow fast} {RM_IHPSG13_1P_1024x64_c2_bm_bist}
read_db $::env(EDI_BUILD)/2_floorplan.odb

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
source flow/common/spares.tcl
global_connect_all
set_voltage_domain -name CORE -power VDD -ground VSS

# SRAMs by orientation
set srams {}
set turned {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend srams [$master getName]
    if {[$inst getOrient] in {R90 R270 MXR90 MYR90}} {
      lappend turned $inst
    }
  }
}
set srams [lsort -unique $srams]

# standard-cell grid
# The TopMetal1 straps are the partition's supply pins; the chip joins them from its TopMetal2 straps.
# Each pair is VSS then VDD. The offset puts a VDD strap over the middle of the VDD! band of the turned SRAM
# (the 38.8 um next to its pins), since nothing else can reach that band there.
set strap_width 2.2
set strap_spacing 8.0
set strap_pitch 50.4
set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set offset 20.0
foreach inst $turned {
  set band [[$inst findITerm VDD!] getBBox]
  set band_centre [expr {([$band xMin] + [$band xMax]) / 2.0 / $dbu}]
  set offset [expr {fmod($band_centre - $core_left - $strap_width - $strap_spacing, $strap_pitch)}]
}
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
  -offset $offset -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# channel straps
# The west SRAM cuts the rows, so the straps over it and the cells in the west corners would meet the rest
# of the partition only through the chip's TopMetal2. Our own check and LVS need one grid inside the
# partition, so a Metal5 pair runs east-west through each corner channel, where no SRAM lies under it.
set west_box [[lindex $turned 0] getBBox]
set south_top 0
set north_bottom [[$block getCoreArea] yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && $inst ni $turned} {
    set box [$inst getBBox]
    if {[$box yMax] < [$west_box yMin]} {
      set south_top [$box yMax]
    } else {
      set north_bottom [$box yMin]
    }
  }
}
# Each strap lies midway between two rails, three rows from its partner, and meets TopMetal1 only. Vias
# down to a rail under it along its length made a wall on Metal2 to Metal4 that global routing overflowed
# by 1,424. The offset gives the strap's centre line.
set row_height 3.78
set channel_spacing [expr {3 * $row_height - $strap_width}]
set core_bottom [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set south_channel [expr {([$west_box yMin] + $south_top) / 2.0 / $dbu - $core_bottom}]
set north_channel [expr {([$west_box yMax] + $north_bottom) / 2.0 / $dbu - $core_bottom}]
set first_rail [expr {2 * round(($south_channel / $row_height - 1.5) / 2.0)}]
set channel_offset [expr {($first_rail + 0.5) * $row_height}]
set channel_pitch [expr {2 * round(($north_channel - $south_channel) / $row_height / 2.0) * $row_height}]
add_pdn_stripe -grid core -layer Metal5 -width $strap_width -spacing $channel_spacing -pitch $channel_pitch \
  -offset $channel_offset
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM grids
# Each SRAM brings VDD!, VDDARRAY! and VSS! up as Metal4 stripes across its short side. On the SRAMs in R0 and
# MX, Metal5 straps cross them and reach the TopMetal1 straps above. On the turned SRAM the stripes run
# east-west, under the TopMetal1 straps, which meet them directly.
define_pdn_grid -macro -name sram_upright -cells $srams -orient {R0 MX R180 MY} -halo {2.0 2.0 2.0 2.0} \
  -grid_over_boundary
add_pdn_stripe -grid sram_upright -layer Metal5 -width 2.0 -spacing 2.0 -pitch 12.0 -offset 2.0
add_pdn_connect -grid sram_upright -layers {Metal4 Metal5}
add_pdn_connect -grid sram_upright -layers {Metal5 TopMetal1}

define_pdn_grid -macro -name sram_turned -cells $srams -orient {R90 R270 MXR90 MYR90} -halo {2.0 2.0 2.0 2.0} \
  -grid_over_boundary
add_pdn_connect -grid sram_turned -layers {Metal4 TopMetal1}

pdngen

# The channel straps are needed only as far as the first TopMetal1 straps east of the west SRAM. Beyond
# that they are cut back, to leave Metal5 to the signals.
set reach [expr {[$west_box xMax] + round(100.0 * $dbu)}]
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "Metal5" && [$box xMin] < [$west_box xMax]
          && [$box xMax] > $reach} {
        set layer [$box getTechLayer]
        set type [$box getWireShapeType]
        lassign [list [$box xMin] [$box yMin] [$box yMax]] x0 y0 y1
        odb::dbSBox_destroy $box
        odb::dbSBox_create $swire $layer $x0 $y0 $reach $y1 $type
      }
    }
  }
}

write_db $::env(EDI_BUILD)/3_pdn.odb
