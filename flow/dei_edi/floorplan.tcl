# dei_edi floorplan: outline, line-store SRAMs, halos, pins and scan flops

source flow/common/kit.tcl
read_kit_libraries {slow fast} {RM_IHPSG13_1P_1024x64_c2_bm_bist}
read_db $::env(EDI_BUILD)/1_synth.odb
read_sdc constraints/dei_edi.sdc
source $kit_dir/setRC.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# outline
# The partition region of the chip floorplan is 1,360 x 1,540 um. The core keeps one row and ten sites
# clear of the edge, which leaves the pins room for their first via.
set die_width 1360.0
set die_height 1540.0
set site_width 0.48
set row_height 3.78
set core_left [expr {10 * $site_width}]
set core_bottom $row_height
set core_right [expr {$die_width - 10 * $site_width}]
set core_top [expr {$core_bottom + floor(($die_height - 2 * $row_height) / $row_height) * $row_height}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]

# routing tracks
# Metal1 to Metal5 on the cells' own grid (0.48 um across, 0.42 um up); the kit's Metal5 pitch would waste tracks.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# line-store SRAMs
# The three line stores take every window role in turn, so they are interchangeable and are placed in name order.
# Their pins lie along one long edge (the south edge in R0), and each one faces the window and correlator square:
# the west one turned with its pins east, the south one mirrored with its pins up, the north one with its pins down.
set line_stores {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match u_line_store/u_ls*/u_macro [$inst getName]]} {
    lappend line_stores $inst
  }
}
set line_stores [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $line_stores]
if {[llength $line_stores] != 3} {
  error "expected three line-store SRAMs, found [llength $line_stores]"
}
lassign $line_stores ls_west ls_south ls_north

set sram [$ls_west getMaster]
set sram_long [expr {[$sram getWidth] / double($dbu)}]
set sram_short [expr {[$sram getHeight] / double($dbu)}]

# Halos keep cells 20 um off every macro edge. The 40 um gaps between the west SRAM and the other two open the
# square to the south-west and north-west corners.
set halo 20.0
set gap [expr {2 * $halo}]
set square_left [expr {$core_left + $sram_short}]
set row_left [expr {$square_left + $gap}]
set south_top [expr {$core_bottom + $sram_short}]
set north_bottom [expr {$core_top - $sram_short}]
set west_bottom [expr {($south_top + $north_bottom - $sram_long) / 2}]

place_macro -macro_name [$ls_west getName] -location [list $core_left $west_bottom] -orientation R90
place_macro -macro_name [$ls_south getName] -location [list $row_left $core_bottom] -orientation MX
place_macro -macro_name [$ls_north getName] -location [list $row_left $north_bottom] -orientation R0

set halo_dbu [expr {round($halo * $dbu)}]
foreach inst $line_stores {
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
}
cut_rows -halo_width_x $halo -halo_width_y $halo

# channel mouths
# The diagonal gap between the west SRAM and each of the other two carries the live line and the write data into
# the square. Keep cells out of it so that its tracks stay free for those buses.
foreach {mouth_bottom mouth_top} [list $south_top [expr {$west_bottom + $halo}] \
                                   [expr {$west_bottom + $sram_long - $halo}] $north_bottom] {
  odb::dbBlockage_create $block \
    [expr {round(($square_left - $halo) * $dbu)}] [expr {round($mouth_bottom * $dbu)}] \
    [expr {round(($row_left + $halo) * $dbu)}] [expr {round($mouth_top * $dbu)}]
}

# pins
# The live line and its controls come up from the chip's input region below the partition's south-west corner.
# Outputs leave by the east edge facing the chip's history channel (partition y 150 to 500). The scan inputs
# come from port A's pads on the west, and the scan outputs go east with the pixel outputs.
set south_inputs [list clk rst_n scan_en test_mode in_* cfg_*]
set_io_pin_constraint -pin_names [get_ports $south_inputs] -region bottom:20-[expr {int($square_left - 10)}]
set_io_pin_constraint -pin_names [get_ports scan_in*] -region left:20-[expr {int($west_bottom - 20)}]
set_io_pin_constraint -pin_names [get_ports {out_* scan_out*}] -region right:150-500
place_pins -hor_layers Metal3 -ver_layers Metal4 -min_distance 2

# ABC's buffers are dropped; placement repairs the nets that need them.
remove_buffers

# tie cells: one for each load, then shared along the SRAMs' pin edges
repair_tie_fanout sg13g2_stdcell_slow_1p08V_125C/sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_stdcell_slow_1p08V_125C/sg13g2_tiehi/L_HI
source flow/common/ties.tcl
share_macro_ties

# scan flops
# They go in ahead of the power grid, because scan_replace fails on this kit once the grid exists.
# The chains are stitched after global placement.
scan_replace

# spare clusters
# Sixteen clusters of 21 cells, placed from the SRAMs' outlines and the live-line pins: four in the correlator
# square, four in the selector and interpolator strip, two along each line store's pin edge and two at the
# live-line entry. They go in after the buffer removal and tie repair above, which would take them apart.
source flow/common/spares.tcl
proc outline_um {inst} {
  set box [$inst getBBox]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
}
lassign [outline_um $ls_west] west_x0 west_y0 west_x1 west_y1
lassign [outline_um $ls_south] south_x0 south_y0 south_x1 south_y1
lassign [outline_um $ls_north] north_x0 north_y0 north_x1 north_y1
set cluster_height 15.0
set anchors {}

# correlator square, at its quarter points
set square_x0 [expr {$west_x1 + $halo}]
set square_y0 [expr {$south_y1 + $halo}]
set square_x1 $south_x1
set square_y1 [expr {$north_y0 - $halo}]
foreach {name fx fy} {square_sw 0.25 0.25 square_se 0.75 0.25 square_nw 0.25 0.75 square_ne 0.75 0.75} {
  lappend anchors [list $name [expr {$square_x0 + $fx * ($square_x1 - $square_x0)}] \
    [expr {$square_y0 + $fy * ($square_y1 - $square_y0)}]]
}

# selector and interpolator strip, east of the line stores
set strip_x [expr {($south_x1 + $halo + $core_right) / 2 - 18.0}]
foreach index {1 2 3 4} {
  lappend anchors [list strip_$index $strip_x [expr {$core_bottom + $index * ($core_top - $core_bottom) / 5.0}]]
}

# line-store controllers, along each SRAM's pin edge
foreach index {1 2} {
  set fraction [expr {$index / 3.0}]
  lappend anchors [list ls_west_$index [expr {$west_x1 + $halo}] [expr {$west_y0 + $fraction * ($west_y1 - $west_y0)}]]
  lappend anchors [list ls_south_$index [expr {$south_x0 + $fraction * ($south_x1 - $south_x0)}] [expr {$south_y1 + $halo}]]
  lappend anchors [list ls_north_$index [expr {$north_x0 + $fraction * ($north_x1 - $north_x0)}] \
    [expr {$north_y0 - $halo - $cluster_height}]]
}

# live-line entry, above the live-line pins
set pin_x 0.0
set pin_count 0
foreach bterm [$block getBTerms] {
  if {[string match in_* [$bterm getName]]} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set pin_x [expr {$pin_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    incr pin_count
  }
}
set pin_x [expr {$pin_x / $pin_count}]
lappend anchors [list entry_1 [expr {$pin_x - 60.0}] [expr {$core_bottom + 20.0}]]
lappend anchors [list entry_2 [expr {$pin_x + 20.0}] [expr {$core_bottom + 20.0}]]

place_spare_clusters [[$block findBTerm clk] getNet] $anchors

write_db $::env(EDI_BUILD)/2_floorplan.odb
