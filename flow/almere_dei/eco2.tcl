# Chip ECO, second round on the routed database: clock-pin slew, the SCLK falling-edge tree, the
# partition's scan inputs, one antenna, capacitance and hold, against extracted parasitics
source [file dirname [info script]]/load.tcl
eco_session 6_3_eco
set db [ord::get_db]
set block [ord::get_db_block]

eco_start

# Dummy loads
# The tree builder's dummy loads were legalised up to 1 mm from the buffers they load, and their wires
# slowed the edges at the registers beside them. Each goes next to its driver.
set moved 0
foreach inst [$block getInsts] {
  if {![string match clkload* [$inst getName]]} {
    continue
  }
  set driver [[[$inst findITerm A] getNet] getFirstOutput]
  set target [iterm_xy $driver]
  if {[distance [iterm_xy [$inst findITerm A]] $target] > 50000} {
    move_to $inst $target
    incr moved
  }
}
puts "dummy loads moved: $moved"

# SCLK falling edge
# The inverter drove its tree's root through 0.44 pF of wire, which put the falling-edge registers 1.9 ns
# after the mean in shift mode. It goes next to that root.
set sclk_inverter [$block findInst u_spi/_164_]
set inverter_net [[$sclk_inverter findITerm Y] getNet]
foreach iterm [$inverter_net getITerms] {
  if {[$iterm isInputSignal]} {
    move_to $sclk_inverter [iterm_xy $iterm]
  }
}

# Far registers
# A register more than 450 um from its clock driver had a slow edge (over 150 ps at typical). Such
# registers get a buffer of their own, one for each group within 200 um.
set register_clocks {}
foreach pin [all_registers -clock_pins] {
  dict set register_clocks [sta::sta_to_db_pin $pin] $pin
}
set clock_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  set source [iterm_xy [$net getFirstOutput]]
  set far {}
  foreach iterm [$net getITerms] {
    if {[dict exists $register_clocks $iterm] && [distance [iterm_xy $iterm] $source] > 450000} {
      lappend far $iterm
    }
  }
  while {[llength $far] > 0} {
    set seed [iterm_xy [lindex $far 0]]
    set group {}
    set rest {}
    foreach iterm $far {
      if {[distance [iterm_xy $iterm] $seed] <= 200000} {
        lappend group $iterm
      } else {
        lappend rest $iterm
      }
    }
    set far $rest
    set x 0
    set y 0
    set pins {}
    foreach iterm $group {
      lassign [iterm_xy $iterm] pin_x pin_y
      set x [expr {$x + $pin_x / 1000.0 / [llength $group]}]
      set y [expr {$y + $pin_y / 1000.0 / [llength $group]}]
      lappend pins [dict get $register_clocks $iterm]
    }
    incr clock_buffers
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins -location [list $x $y] \
      -buffer_name eco_clkbuf_$clock_buffers -net_name eco_clknet_$clock_buffers
    [[lindex $group 0] getNet] setSigType CLOCK
    puts "clock buffer eco_clkbuf_$clock_buffers on [$net getName]: [llength $pins] registers"
  }
}

# Partition scan inputs
# The stitching joined each scan_in to its chain, where the RTL gives it pa_d's pad. A multiplexer on
# scan_en now passes the chain in shift and the pad otherwise, as the RTL does.
set scan_enable [[[$block findInst u_pad_scan_en/u_cell] findITerm p2c] getNet]
set edi [$block findInst u_edi]
set mux_master [$db findMaster sg13g2_mux2_1]
for {set chain 0} {$chain < 8} {incr chain} {
  set scan_in [$edi findITerm "scan_in\[$chain\]"]
  set chain_net [$scan_in getNet]
  set pad_net [[[$block findInst u_pad_pa_d_$chain/u_cell] findITerm p2c] getNet]
  set mux [odb::dbInst_create $block $mux_master u_scan_in_select_$chain]
  set select_net [odb::dbNet_create $block scan_in_select_$chain]
  $scan_in disconnect
  $scan_in connect $select_net
  [$mux findITerm X] connect $select_net
  [$mux findITerm A0] connect $pad_net
  [$mux findITerm A1] connect $chain_net
  [$mux findITerm S] connect $scan_enable
  move_to $mux [iterm_xy [$chain_net getFirstOutput]]
}

# Antenna
# u_history/sram_rdata[50] kept a Metal2 ratio of 257 (limit 200) at its multiplexer through three
# rounds of repair, so a diode goes beside each of its gates.
set diode_master [$db findMaster sg13g2_antennanp]
set diodes 0
set antenna_net [$block findNet {u_history/sram_rdata\[50\]}]
if {$antenna_net eq "NULL"} {
  set antenna_net [$block findNet {u_history/sram_rdata[50]}]
}
foreach iterm [$antenna_net getITerms] {
  if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] getType] ne "CORE"} {
    continue
  }
  incr diodes
  set diode [odb::dbInst_create $block $diode_master eco_diode_$diodes]
  [$diode findITerm A] connect [$iterm getNet]
  move_to $diode [iterm_xy $iterm]
}
puts "antenna diodes: $diodes"
global_connect

vout_delay_cells $::env(CHIP_VOUT_SLACK) 0.08 0.09 eco_vout_delay

# Slew, capacitance and hold
repair_design -slew_margin 10 -cap_margin 10
repair_timing -hold -hold_margin 0.05

hold_delay_cells eco_hold
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    set moved [distance [$inst getLocation] [lindex [dict get $before $name] 0]]
    if {$moved > 100000} {
      puts [format "moved %.0f um: %s" [expr {$moved / 1000.0}] $name]
    }
  }
}
eco_finish 6_4_eco
