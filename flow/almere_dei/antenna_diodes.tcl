# Antennas left by an ECO round, mended by hand: a diode beside each gate that breaks the rule. The
# resizer's repair_antennas crashed on this database (in setDiodeLoc).
source [file dirname [info script]]/load.tcl
set stage_in $::env(CHIP_ANTENNA_IN)
set stage_out $::env(CHIP_ANTENNA_OUT)
chip_load $stage_in constraints/almere_dei_func_scan.sdc
set db [ord::get_db]
set block [ord::get_db_block]
set reports $chip_dir/reports
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
read_guides $chip_dir/$::env(CHIP_ANTENNA_GUIDES).guide

for {set round 1} {$round <= 3} {incr round} {
  set report $reports/${stage_out}_antennas_$round.rpt
  if {![check_antennas -report_file $report]} {
    break
  }

  # gates marked in the report
  set gates {}
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^Net: (\S+)} $line -> net_name]} {
      set net [$block findNet $net_name]
    } elseif {[regexp {^\s+Pin:\s+(\S+)/(\S+) } $line -> inst_name pin_name]} {
      set pin [[$block findInst $inst_name] findITerm $pin_name]
    } elseif {[string match *VIOLATED* $line] && [lsearch -exact $gates $pin] < 0} {
      lappend gates $pin
    }
  }
  close $file

  set before [placement_snapshot]
  remove_fillers
  global_route -start_incremental
  set diodes [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] eco_antenna_*]]
  set new_diodes {}
  foreach pin $gates {
    incr diodes
    set diode [odb::dbInst_create $block [$db findMaster sg13g2_antennanp] eco_antenna_$diodes]
    lappend new_diodes $diode
    [$diode findITerm A] connect [$pin getNet]
    move_to $diode [iterm_xy $pin]
    # two gates of one net can both be marked, and the net's wire goes with the first
    set wire [[$pin getNet] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "round $round: [llength $gates] diodes"

  # On a signed-off database (CHIP_ANTENNA_HOLD set) only the new diodes may move.
  set held {}
  if {[info exists ::env(CHIP_ANTENNA_HOLD)]} {
    foreach inst [$block getInsts] {
      if {[lsearch -exact $new_diodes $inst] < 0} {
        lappend held $inst [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
      }
    }
  }
  detailed_placement
  foreach {inst status} $held {
    $inst setPlacementStatus $status
  }
  check_placement -verbose
  route_changed $before $fill_cells $reports/${stage_out}_drc.rpt 0
}
check_antennas -report_file $reports/${stage_out}_antennas.rpt

write_db $chip_dir/$stage_out.odb
