# dei_edi antenna repair on the routed database

source flow/common/kit.tcl
read_kit_libraries {slow fast} {RM_IHPSG13_1P_1024x64_c2_bm_bist}
read_db $::env(EDI_BUILD)/6_1_droute.odb
source $kit_dir/setRC.tcl
set ::clock_tree_built 1
read_sdc constraints/dei_edi.sdc
set reports $::env(EDI_BUILD)/reports

# Each round of diodes needs the router again. The fillers come out for the diodes and go back after them.
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
  remove_fillers
  repair_antennas sg13g2_antennanp -ratio_margin 10
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  detailed_route -or_seed 1 -verbose 1 -output_drc $reports/6_route_drc.rpt -drc_report_iter_step 5
}

# antenna margin
# The check leaves out a cell's own input metal and the metal inside an SRAM, which put six gates and
# six SRAM inputs of revision A between 200.3 and 218.7 on the kit's deck where they read under 200 here.
# Every gate within 5% of its cumulative limit gets a diode beside it, and the router mends its net and
# those of any cell that the legaliser moved.
set block [ord::get_db_block]
set db [ord::get_db]
check_antennas -verbose -report_file $reports/6_route_antennas_verbose.rpt
# The names keep the database's escaped brackets, so the lines are split by pattern, not as Tcl lists.
set near {}
foreach line [split [exec python3 scripts/antenna_margin.py $reports/6_route_antennas_verbose.rpt 0.95] "\n"] {
  if {[regexp {^(\S+) (\S+)$} $line -> inst_name pin_name]} {
    lappend near [list $inst_name $pin_name]
  }
}
puts "gates within 5% of the antenna limit: [llength $near]"
if {[llength $near] > 0} {
  read_guides $::env(EDI_BUILD)/6_grt.guide
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getLocation]
  }
  remove_fillers
  global_route -start_incremental
  set index 0
  foreach gate $near {
    set inst [$block findInst [lindex $gate 0]]
    if {$inst eq "NULL"} {
      error "antenna margin: no instance [lindex $gate 0]"
    }
    set pin [$inst findITerm [lindex $gate 1]]
    set diode [odb::dbInst_create $block [$db findMaster sg13g2_antennanp] antenna_margin_[incr index]]
    [$diode findITerm A] connect [$pin getNet]
    lassign [$pin getAvgXY] found x y
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
  }
  detailed_placement
  set rerouted 0
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] eq [$inst getLocation]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
      }
    }
  }
  puts "nets routed again: $rerouted"
  global_route -end_incremental
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  detailed_route -or_seed 1 -verbose 1 -output_drc $reports/6_route_drc.rpt -drc_report_iter_step 5
}
check_antennas -report_file $reports/6_route_antennas.rpt

write_db $::env(EDI_BUILD)/6_route.odb
