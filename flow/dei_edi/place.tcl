# dei_edi placement: port buffers, electrical and setup repair, detailed placement

source flow/common/kit.tcl
read_kit_libraries {slow fast} {RM_IHPSG13_1P_1024x64_c2_bm_bist}
read_db $::env(EDI_BUILD)/4_2_scan.odb
read_sdc constraints/dei_edi.sdc
source $kit_dir/setRC.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# scan enable
# The functional constraints hold scan_en low. The flow lifts that so that its tree is built and the shift
# paths are timed (their hold is repaired with the clock tree).
unset_case_analysis [get_ports scan_en]

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
estimate_parasitics -placement

buffer_ports
repair_design

# SRAM ties
# Global placement took the west SRAM's tie cells some 450 um from their pins (revision A), and their long
# nets broke the kit's antenna rule at the SRAM's gates. Each tie goes back across from the middle one of
# the pins that it holds, just outside the halo.
source flow/dei_edi/sram_pins.tcl
set sram_ties 0
foreach tie [[ord::get_db_block] getInsts] {
  if {![string match sg13g2_tie* [[$tie getMaster] getName]]} {
    continue
  }
  set pins {}
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      foreach load [[$iterm getNet] getITerms] {
        if {[[[$load getInst] getMaster] isBlock]} {
          lappend pins $load
        }
      }
    }
  }
  if {[llength $pins] > 0} {
    $tie setLocation {*}[beside_sram_pin [lindex $pins [expr {[llength $pins] / 2}]] 20.0]
    incr sram_ties
  }
}
puts "SRAM tie cells beside their pins: $sram_ties"
detailed_placement
estimate_parasitics -placement

repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
check_placement
estimate_parasitics -placement

set placed_db $::env(EDI_BUILD)/4_place.odb
# supplies of the cells added since the grid
global_connect
write_db $placed_db
write_verilog $::env(EDI_BUILD)/4_place.v

# reports (setup is worst at the slow corner)
set reports $::env(EDI_BUILD)/reports
file mkdir $reports
report_checks -path_delay max -scenes slow -group_path_count 20 -fields {fanout capacitance slew} \
  -digits 3 > $reports/4_place_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 3 > $reports/4_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_place_electrical.rpt
report_wns
report_worst_slack -max
report_tns
report_worst_slack -min
report_design_area

# supply check
# check_power_grid takes its sources on the kit's top layer, TopMetal2, which the partition leaves to the chip.
# For this check alone, after the database is written, TopMetal2 straps join the TopMetal1 pins as the chip's will.
# Every cell and SRAM supply pin must then be reached.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set feed_layer [$tech findLayer TopMetal2]
set feed_via [$tech findVia TopVia2EWNS]
set die [$block getDieArea]
set feed_pitch [expr {100 * $dbu}]
set feed_half_width [expr {1 * $dbu}]
foreach net_name {VDD VSS} offset {30 80} {
  set net [$block findNet $net_name]
  set wire [odb::dbSWire_create $net ROUTED]
  for {set y [expr {$offset * $dbu}]} {$y < [$die yMax]} {incr y $feed_pitch} {
    odb::dbSBox_create $wire $feed_layer [$die xMin] [expr {$y - $feed_half_width}] [$die xMax] \
      [expr {$y + $feed_half_width}] STRIPE
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[[$box getTechLayer] getName] eq "TopMetal1" && [$box yMin] <= $y && [$box yMax] >= $y} {
            odb::dbSBox_create $wire $feed_via [expr {([$box xMin] + [$box xMax]) / 2}] $y STRIPE
          }
        }
      }
    }
  }
}
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name -dont_require_terminals} message]} {
    file delete $placed_db
    error "supply $net_name is not in one piece: $message"
  }
}
