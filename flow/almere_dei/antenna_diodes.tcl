# Antennas left by an ECO round, mended by hand: a diode beside each gate that breaks the rule or comes
# within 5% of it, and beside each SRAM input whose net has none. The resizer's repair_antennas crashed on
# this database (in setDiodeLoc).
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

source flow/almere_dei/sram_inputs.tcl
set diode_master [$db findMaster sg13g2_antennanp]
for {set round 1} {$round <= 3} {incr round} {
  set report $reports/${stage_out}_antennas_$round.rpt
  check_antennas -report_file $report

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
  set marked [llength $gates]

  # antenna margin
  # The check leaves out a cell's own input metal, which put a hold buffer's input of release 2.0 at 200.4
  # on the kit's deck in its stricter form where it read 196.5 here. As in the partition's route, every
  # gate within 5% of its cumulative limit gets a diode beside it (scripts/antenna_margin.py, which fails
  # on a line of the report that it cannot read).
  set verbose $reports/${stage_out}_antennas_verbose_$round.rpt
  check_antennas -verbose -report_file $verbose
  foreach line [split [exec python3 scripts/antenna_margin.py $verbose 0.95] "\n"] {
    if {![regexp {^(\S+) (\S+)$} $line -> inst_name pin_name]} {
      continue
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      error "antenna margin: no instance $inst_name"
    }
    set pin [$inst findITerm $pin_name]
    if {[lsearch -exact $gates $pin] < 0} {
      lappend gates $pin
    }
  }
  set near [expr {[llength $gates] - $marked}]

  # SRAM inputs
  # The check cannot see the metal inside an SRAM (grt.tcl), so every SRAM input that a signal drives
  # keeps a diode on its net, also where a round's buffer took the net over. The diode goes just outside
  # the halo, across from the pin.
  set sram_pins {}
  foreach iterm [sram_signal_inputs $block] {
    set protected 0
    foreach load [[$iterm getNet] getITerms] {
      if {[[$load getInst] getMaster] eq $diode_master} {
        set protected 1
        break
      }
    }
    if {!$protected} {
      lappend sram_pins $iterm
    }
  }
  puts "round $round: $marked marked, $near within 5%, [llength $sram_pins] SRAM inputs without a diode"
  if {[llength $gates] == 0 && [llength $sram_pins] == 0} {
    break
  }

  set before [placement_snapshot]
  remove_fillers
  global_route -start_incremental
  set diodes [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] eco_antenna_*]]
  set new_diodes {}
  foreach pin [concat $gates $sram_pins] {
    incr diodes
    set diode [odb::dbInst_create $block $diode_master eco_antenna_$diodes]
    lappend new_diodes $diode
    [$diode findITerm A] connect [$pin getNet]
    if {[lsearch -exact $sram_pins $pin] >= 0} {
      $diode setLocation {*}[beside_sram_pin $pin 30.0]
      $diode setPlacementStatus PLACED
    } else {
      move_to $diode [iterm_xy $pin]
    }
    # two gates of one net can both be marked, and the net's wire goes with the first
    set wire [[$pin getNet] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "round $round: [llength $new_diodes] diodes"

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
