# Chip ECO, third round on the routed database: the scan enable's new loads, SRAM output loads, the
# static path into the video output block, hold and the video output window, against extracted parasitics
source [file dirname [info script]]/load.tcl
eco_session 6_4_eco
set db [ord::get_db]
set block [ord::get_db_block]

eco_start

# Scan enable
# The partition's scan input multiplexers hung on the scan_en pad's own net, 2.6 ns of slew at slow.
# Each takes the scan enable of the nearest scan flop instead, a branch of the buffered tree.
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
  }
}
for {set chain 0} {$chain < 8} {incr chain} {
  set select [[$block findInst u_scan_in_select_$chain] findITerm S]
  set here [iterm_xy $select]
  set nearest {}
  foreach flop $scan_flops {
    set gap [distance [iterm_xy [$flop findITerm SCE]] $here]
    if {$nearest eq {} || $gap < [lindex $nearest 0]} {
      set nearest [list $gap $flop]
    }
  }
  set branch [[[lindex $nearest 1] findITerm SCE] getNet]
  set old [$select getNet]
  $select disconnect
  $select connect $branch
  foreach net [list $old $branch] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts [format "u_scan_in_select_$chain: scan enable from %s, %.0f um away" [[lindex $nearest 1] getName] \
    [expr {[lindex $nearest 0] / 1000.0}]]
}

# SRAM outputs
# Two data outputs of OB3 drove 71 fF at slow against the macro's limit of 64 fF, which the resizer
# passed. A buffer goes beside each pin.
set sram_buffers 0
foreach pin {u_vout_buffer/u_ob3/u_macro/B_DOUT[2] u_vout_buffer/u_ob3/u_macro/B_DOUT[3]} {
  set sta_pin [get_pins $pin]
  if {[llength $sta_pin] != 1} {
    error "SRAM output $pin: [llength $sta_pin] pins found"
  }
  lassign [iterm_xy [sta::sta_to_db_pin $sta_pin]] x y
  incr sram_buffers
  insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects $sta_pin] \
    -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name eco_sram_out_$sram_buffers
}

# Setup and hold
# The static path from FIELD_LINES into v_q missed its 11.4 ns bound by 0.16 ns behind a 0.42 pF net,
# and its short branch needs hold in shift mode, so setup is mended first.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.1
repair_timing -hold -hold_margin 0.05
hold_delay_cells eco3_hold
vout_delay_cells $::env(CHIP_VOUT_SLACK) 0.08 0.06 eco3_vout_delay
detailed_placement
eco_finish 6_5_eco
