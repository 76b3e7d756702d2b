# Chip global route: antenna diodes at the partition's edge, routing, antenna repair, timing on the guides
source [file dirname [info script]]/load.tcl
chip_load_modes 4_cts {} [chip_repair_sdc]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set reports $chip_dir/reports

set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_slgcp_1}
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# partition antennas
# The partition's abstract has no antenna values, so a net across its edge can break the rule in the
# GDS while check_antennas passes. A diode goes beside each partition input pin, just outside its halo,
# and beside each gate input that a partition output drives.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set edi [$block findInst u_edi]
set edi_box [$edi getBBox]
set clearance [expr {round(32.0 * $dbu)}]
set diodes 0
proc add_diode {net x y} {
  global block diode_master diodes
  set diode [odb::dbInst_create $block $diode_master edi_antenna_$diodes]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  incr diodes
}
foreach iterm [$edi getITerms] {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$iterm isInputSignal]} {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$y - [$edi_box yMin] < $clearance} {
      set y [expr {[$edi_box yMin] - $clearance}]
    } elseif {$x - [$edi_box xMin] < $clearance} {
      set x [expr {[$edi_box xMin] - $clearance}]
    } else {
      set x [expr {[$edi_box xMax] + $clearance}]
    }
    add_diode $net $x $y
  } elseif {[$iterm isOutputSignal]} {
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock] && ![[[$load getInst] getMaster] isPad]} {
        add_diode $net {*}[[$load getInst] getLocation]
      }
    }
  }
}
puts "partition antenna diodes: $diodes"

# SRAM input antennas
# The antenna check takes an SRAM input's gate area from the LEF but not the metal inside the SRAM, so
# it read an output-buffer address input of release 2.0 at 127 where the kit's deck, in its stricter
# form, read 200.3. As in the partition's line stores, every SRAM input that a signal drives gets a diode
# just outside the halo (30 um, floorplan.tcl), across from its pin. Tied inputs keep their tie.
source flow/almere_dei/sram_inputs.tcl
set sram_diodes 0
foreach iterm [sram_signal_inputs $block] {
  set diode [odb::dbInst_create $block $diode_master \
    sram_antenna_[string map {/ _ [ _ ] {}} [[$iterm getInst] getName]]_[string map {[ _ ] {}} [[$iterm getMTerm] getName]]]
  [$diode findITerm A] connect [$iterm getNet]
  $diode setLocation {*}[beside_sram_pin $iterm 30.0]
  $diode setPlacementStatus PLACED
  incr sram_diodes
}
puts "SRAM input antenna diodes: $sram_diodes"
global_connect
set tree_cells [hold_tree_cells]
detailed_placement
release_tree_cells $tree_cells

# global route
global_route -congestion_report_file $reports/5_grt_congestion.rpt -verbose
estimate_parasitics -global_routing
foreach scene {func_slow func_fast shift_slow shift_fast} {
  puts "before repair, $scene"
  report_checks -path_delay max -scenes $scene -format slack_only
  report_checks -path_delay min -scenes $scene -format slack_only
}
report_checks -path_delay max -scenes func_slow -group_path_count 5 -fields {fanout capacitance slew} -digits 3 \
  -format full_clock_expanded > $reports/5_grt_setup_before_repair.rpt

# repair on the guides
# The resizer reroutes the nets it changes. Legal placement then runs inside an incremental route, so
# that only the nets of moved cells are routed again.
# Two rounds, since legal placement and the new routes of moved cells cost the first round's setup gain
# on the long nets between the history channel and the centre.
# The margins leave room for the detailed router's wires, which came out longer than the guides: on
# extracted wires some nets were over their limits that passed here without them. Nets are held within 75%
# of their slew and capacitance limits here, for 80% on the extracted layout.
set tree_cells [hold_tree_cells]
repair_design -slew_margin 25 -cap_margin 25
for {set round 1} {$round <= 2} {incr round} {
  repair_timing -setup -setup_margin 0.05 -repair_tns 100
  repair_timing -hold -hold_margin 0.05
  buffer_macro_outputs grt_macro_out_$round
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/5_grt_congestion_after_repair.rpt
  estimate_parasitics -global_routing
}
release_tree_cells $tree_cells
check_placement -verbose
estimate_parasitics -global_routing

# antennas
# The margin leaves room for the detailed router's own wiring, which differs from the guides.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
check_antennas -report_file $reports/5_grt_antennas.rpt
estimate_parasitics -global_routing

# supplies of the diodes and repair buffers
global_connect
write_guides $chip_dir/5_grt.guide
write_db $chip_dir/5_grt.odb

report_checks -path_delay max -scenes func_slow -group_path_count 10 -fields {fanout capacitance slew} -digits 3 \
  > $reports/5_grt_setup.rpt
report_checks -path_delay min -scenes func_fast -group_path_count 10 -digits 3 > $reports/5_grt_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_grt_electrical.rpt
foreach scene {func_slow func_fast shift_slow shift_fast} {
  puts "after repair, $scene"
  report_checks -path_delay max -scenes $scene -format slack_only
  report_checks -path_delay min -scenes $scene -format slack_only
}
report_tns
report_design_area
