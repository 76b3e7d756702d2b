# Chip ECO, fifth round on the routed database: the path from port A to the partition's scan inputs and
# one weak repeater, against extracted parasitics
source [file dirname [info script]]/load.tcl
eco_session 6_6_eco
set db [ord::get_db]
set block [ord::get_db_block]

eco_start

# Port A to the scan inputs
# In functional mode pa_d[7:0] reach the partition's scan inputs through their selects, which flat timing
# bounds at 11.4 ns after port A's 7 ns budget. The select and the buffers behind it, a buf_1 driving
# 0.29 pF among them, missed that by 0.84 ns, so they are made stronger.
set resized 0
for {set chain 0} {$chain < 8} {incr chain} {
  set select [$block findInst u_scan_in_select_$chain]
  $select swapMaster [$db findMaster sg13g2_mux2_2]
  incr resized
  set net [[$select findITerm X] getNet]
  while {1} {
    set next {}
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [$master getName]]} {
        set next [$iterm getInst]
      }
    }
    if {$next eq {}} {
      break
    }
    if {[[$next getMaster] getName] ne "sg13g2_buf_8"} {
      $next swapMaster [$db findMaster sg13g2_buf_8]
      incr resized
    }
    set net [[$next findITerm X] getNet]
  }
}
puts "cells made stronger on the scan input paths: $resized"

# The resizer's repeater on cfg_consist[1] is a buf_1 and drove 354 fF against its 300 fF limit at slow.
# Its name is this database's, so a rebuild that lacks it says so and goes on.
set repeater [$block findInst wire7299]
if {$repeater ne "NULL"} {
  $repeater swapMaster [$db findMaster sg13g2_buf_4]
} else {
  puts "no repeater wire7299 in this database"
}

# Flat timing over both levels read the static path into v_q 0.09 ns short and pa_q[7] 6 ps short of
# hold at the slow corner, where sign-off at the chip alone passes both, so both get more margin here.
repair_timing -setup -setup_margin 0.2
repair_timing -hold -hold_margin 0.1
hold_delay_cells eco5_hold
detailed_placement
eco_finish 6_7_1_eco 0
