# Chip ECO, fourth round on the routed database: stale antenna diodes on the scan enable, two loads over
# their limit and the video output window, against extracted parasitics
source [file dirname [info script]]/load.tcl
eco_session 6_5_eco
set block [ord::get_db_block]

eco_start

# Stale diodes
# Every antenna round left its diodes on the nets it mended, and the later rounds rerouted some of those
# nets elsewhere. The scan enable's pad net still reached 127 diodes, up to 2 mm from its two loads, and
# its edge took 3 ns. A diode more than 30 um from every gate of its net is taken out
# and its net routed again. The antenna repair then crashed on the diodes destroyed in its session, so
# it runs in a session of its own (route_antenna.tcl).
set removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_antennanp"} {
    continue
  }
  set diode [$inst findITerm A]
  set net [$diode getNet]
  set nearest {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
      set gap [distance [iterm_xy $iterm] [iterm_xy $diode]]
      if {$nearest eq {} || $gap < $nearest} {
        set nearest $gap
      }
    }
  }
  if {$nearest eq {} || $nearest > 30000} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "antenna diodes taken out: $removed"

# Loads over their limits
# OB1's B_DOUT[8] drove 68 fF against 64 fF after the third round's rerouting. A buffer goes beside it.
set sta_pin [get_pins {u_vout_buffer/u_ob1/u_macro/B_DOUT[8]}]
if {[llength $sta_pin] != 1} {
  error "SRAM output B_DOUT[8] of OB1 not found"
}
lassign [iterm_xy [sta::sta_to_db_pin $sta_pin]] x y
insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects $sta_pin] \
  -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name eco_sram_out_3
repair_design -slew_margin 10 -cap_margin 20

# Hold and the video outputs
repair_timing -hold -hold_margin 0.05
hold_delay_cells eco4_hold
vout_delay_cells $::env(CHIP_VOUT_SLACK) 0.08 0.06 eco4_vout_delay
detailed_placement
eco_finish 6_6_1_eco 0
