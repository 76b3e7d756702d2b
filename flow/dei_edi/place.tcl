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

# Reset tree
# rst_n fans out to every register here. Timing-driven global placement leaves its own buf_1 tree on it,
# which goes, and the port buffer then drives a planned tree.
source flow/common/trees.tcl
set block [ord::get_db_block]
set placer_buffers {}
set nets [list [[$block findBTerm rst_n] getNet]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend placer_buffers [$inst getName]
      lappend nets [[$inst findITerm X] getNet]
    }
  }
}
puts "buffers on rst_n from global placement: [llength $placer_buffers]"
# remove_buffers with no names would take every buffer, the clock's too
if {[llength $placer_buffers]} {
  remove_buffers {*}$placer_buffers
}

buffer_ports

set reset_net [[$block findBTerm rst_n] getNet]
set port_loads {}
foreach iterm [$reset_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend port_loads $iterm
  }
}
if {[llength $port_loads] == 1 && [string match sg13g2_buf* [[[[lindex $port_loads 0] getInst] getMaster] getName]]} {
  foreach iterm [[[lindex $port_loads 0] getInst] getITerms] {
    if {[$iterm isOutputSignal]} {
      set reset_net [$iterm getNet]
    }
  }
}
# The registers stand close here, so leaves may span 300 um, and the levels above them are lighter than
# the chip's.
reset_tree [$reset_net getName] 300 {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_8}

# Long wires, then slew, capacitance and fanout within 80% of their limits
strengthen_long_wires 600
repair_design -slew_margin 20 -cap_margin 20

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
