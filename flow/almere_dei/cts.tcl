# Chip clock trees: trunks to the taps, local trees, latency balance, then repair at both corners
source [file dirname [info script]]/load.tcl
chip_load 3_place constraints/almere_dei_func_scan.sdc
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core_x [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set core_y [ord::dbu_to_microns [[$block getCoreArea] yMin]]
# The trunks' points are in the plan's um for its 2,700 um core, scaled with the core as the macros are
set core_scale [expr {[ord::dbu_to_microns [[$block getCoreArea] dx]] / 2700.0}]
proc sc {args} {
  return [lmap value $args {expr {$value * $::core_scale}}]
}
set reports $chip_dir/reports
file mkdir $reports

set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_slgcp_1}
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set_wire_rc -clock -layer Metal4

# The partition's internal clock latency, as the views were shifted by it
set edi_latency {}
set latency_file $edi_views/clock_latency.txt
foreach line [split [string trim [exec cat $latency_file]] "\n"] {
  dict set edi_latency {*}$line
}
puts "partition internal clock latency: $edi_latency"

# Clock buffers and nets
proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# A buffer at (x, y) um in core coordinates, driven from a net; returns the net it drives
proc clock_buffer {name master from x y} {
  global block db core_x core_y
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  set net [clock_net ${name}_net]
  [$inst findITerm A] connect $from
  [$inst findITerm X] connect $net
  $inst setLocation [ord::microns_to_dbu [expr {$core_x + $x}]] [ord::microns_to_dbu [expr {$core_y + $y}]]
  $inst setPlacementStatus PLACED
  return $net
}

# A chain of buffers along a path of points; returns the last net
proc trunk {name from points} {
  set net $from
  set index 0
  foreach {x y} $points {
    set net [clock_buffer ${name}_$index sg13g2_buf_16 $net $x $y]
    incr index
  }
  return $net
}

proc move_pins {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

proc center_um {iterm} {
  global core_x core_y
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu - $core_x}] \
            [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu - $core_y}]]
}

# Loads of a clock net, split into macro pins and the rest
proc clock_loads {net} {
  set macros {}
  set cells {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[[[$iterm getInst] getMaster] isBlock] || [[[$iterm getInst] getMaster] isPad]} {
      lappend macros $iterm
    } else {
      lappend cells $iterm
    }
  }
  return [list $macros $cells]
}

# A spare clock gate drives nothing, so it is a sink like a plain register.
proc gate_with_sinks {inst} {
  if {![string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
    return 0
  }
  foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$load isInputSignal]} {
      return 1
    }
  }
  return 0
}

# Far gates
# A clock gate whose registers span more than 500 um gets a copy for each cluster of them, cut at the widest
# gap along the longer side. The blender's output gate held registers beside the blender and beside the
# output buffer's FIFO, 1.2 mm apart, and its tree's far end was the latest core_clk sink by 0.35 ns.
proc far_clusters {sinks} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set xs [lmap sink $sinks {lindex [[$sink getInst] getLocation] 0}]
  set ys [lmap sink $sinks {lindex [[$sink getInst] getLocation] 1}]
  set across [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set up [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {max($across, $up) <= 500 * $dbu || [llength $sinks] < 2} {
    return [list $sinks]
  }
  set index [expr {$across >= $up ? 0 : 1}]
  set ordered [lsort -integer -index 0 [lmap sink $sinks {list [lindex [[$sink getInst] getLocation] $index] $sink}]]
  set cut 1
  set widest 0
  for {set position 1} {$position < [llength $ordered]} {incr position} {
    set gap [expr {[lindex $ordered $position 0] - [lindex $ordered [expr {$position - 1}] 0]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $position
    }
  }
  set ordered [lmap entry $ordered {lindex $entry 1}]
  return [concat [far_clusters [lrange $ordered 0 [expr {$cut - 1}]]] [far_clusters [lrange $ordered $cut end]]]
}

set gate_copies 0
foreach gate [$block getInsts] {
  if {![string match sg13g2_slgcp* [[$gate getMaster] getName]] || [string match spare* [$gate getName]]} {
    continue
  }
  set gated_net [[$gate findITerm GCLK] getNet]
  if {$gated_net eq "NULL"} {
    continue
  }
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  if {![llength $sinks]} {
    continue
  }
  set clusters [far_clusters $sinks]
  for {set copy 1} {$copy < [llength $clusters]} {incr copy} {
    set driver [odb::dbInst_create $block [$gate getMaster] [$gate getName]_far_$copy]
    foreach term {CLK GATE SCE} {
      [$driver findITerm $term] connect [[$gate findITerm $term] getNet]
    }
    set net [odb::dbNet_create $block [$gated_net getName]_far_$copy]
    [$driver findITerm GCLK] connect $net
    foreach sink [lindex $clusters $copy] {
      $sink disconnect
      $sink connect $net
    }
    $driver setLocation {*}[$gate getLocation]
    $driver setPlacementStatus PLACED
    incr gate_copies
  }
  if {[llength $clusters] > 1} {
    puts "far gate [$gate getName]: [llength $sinks] registers in [llength $clusters] clusters of [lmap cluster $clusters {llength $cluster}]"
  }
}
puts "far gate copies: $gate_copies"

# Where a sink's registers are: a clock gate counts at the middle of its own registers
proc sink_um {iterm} {
  set inst [$iterm getInst]
  if {![gate_with_sinks $inst]} {
    return [center_um $iterm]
  }
  set xs {}
  set ys {}
  foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$load isInputSignal]} {
      lassign [center_um $load] x y
      lappend xs $x
      lappend ys $y
    }
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# Sinks to the nearest of a set of taps {name {x y} ...}; returns tap -> iterms
proc nearest_tap {iterms taps} {
  set groups {}
  foreach iterm $iterms {
    lassign [sink_um $iterm] x y
    set best {}
    set best_distance Inf
    dict for {tap xy} $taps {
      lassign $xy tx ty
      set distance [expr {abs($x - $tx) + abs($y - $ty)}]
      if {$distance < $best_distance} {
        set best $tap
        set best_distance $distance
      }
    }
    dict lappend groups $best $iterm
  }
  return $groups
}

# A tap: a buffer for its clock gates, and below it one buffer for each 600 um square of its plain
# registers, so that every group of registers has a small tree and its own root pin for the latency
# balance. One buffer for all of a tap's plain registers gave trees across the die, 2.5 ns deep.
set tap_roots {}
set listed_nets {}
proc make_tap {name from x y iterms} {
  global block tap_roots listed_nets
  set net [clock_buffer $name sg13g2_buf_16 $from $x $y]
  set gates {}
  set squares {}
  foreach iterm $iterms {
    if {[gate_with_sinks [$iterm getInst]]} {
      lappend gates $iterm
    } else {
      lassign [center_um $iterm] px py
      dict lappend squares "[expr {int($px / 600)}]_[expr {int($py / 600)}]" $iterm
    }
  }
  move_pins $gates $net
  lappend listed_nets $net
  dict for {square registers} $squares {
    set sum_x 0
    set sum_y 0
    foreach iterm $registers {
      lassign [center_um $iterm] px py
      set sum_x [expr {$sum_x + $px}]
      set sum_y [expr {$sum_y + $py}]
    }
    set count [llength $registers]
    set leaf [clock_buffer ${name}_regs_$square sg13g2_buf_8 $net [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    move_pins $registers $leaf
    lappend listed_nets $leaf
    dict set tap_roots ${name}_regs_$square [[$block findInst ${name}_regs_$square] findITerm A]
  }
  puts "tap $name at ($x, $y): [llength $gates] clock gates, [llength $iterms] sinks, [dict size $squares] register groups"
  return $net
}

# SRAM clock pins hang from a tap's root net through a buffer beside the pins, ahead of the local tree
proc sram_clock {name from iterms x y} {
  set net [clock_buffer $name sg13g2_buf_8 $from $x $y]
  move_pins $iterms $net
}

# core_clk
# The trunk runs from the pad through the south channel and the gap between the partition and the
# history SRAMs to two taps: the west mouth of the history channel and the centre above HIST1. The
# partition's pin and a small south-west tap hang near the pad. Coordinates are core microns.
set core_pad [[[$block findInst u_pad_core_clk/u_cell] findITerm p2c] getNet]
lassign [clock_loads $core_pad] core_macros core_cells
set edi_pin [[$block findInst u_edi] findITerm clk]
set test_mux_pins {}
set core_sinks {}
foreach iterm $core_cells {
  if {[string match u_*_mux/u_cell [[$iterm getInst] getName]]} {
    lappend test_mux_pins $iterm
  } else {
    lappend core_sinks $iterm
  }
}
set hist_pins {}
foreach iterm $core_macros {
  if {[[$iterm getInst] getName] ne "u_edi"} {
    lappend hist_pins $iterm
  }
}

set core_root [clock_buffer clk_core_root sg13g2_buf_16 $core_pad {*}[sc 22 5]]
set edi_net [clock_buffer clk_core_edi sg13g2_buf_16 $core_root {*}[sc 380 490]]
move_pins [list $edi_pin] $edi_net
set core_south [trunk clk_core_south $core_root [sc 700 210]]
set core_east [trunk clk_core_east $core_south [sc 1405 480]]
move_pins $test_mux_pins $core_south

set core_taps [dict create clk_core_sw [sc 550 420] clk_core_hist [sc 1480 867] clk_core_centre [sc 1480 1740]]
set core_groups [nearest_tap $core_sinks $core_taps]
make_tap clk_core_sw $core_south {*}[sc 550 420] [dict get $core_groups clk_core_sw]
set hist_root [make_tap clk_core_hist $core_east {*}[sc 1480 867] [dict get $core_groups clk_core_hist]]
set core_north [trunk clk_core_north $core_east [sc 1480 980]]
make_tap clk_core_centre $core_north {*}[sc 1480 1740] [dict get $core_groups clk_core_centre]
foreach iterm $hist_pins {
  lassign [center_um $iterm] x y
  set y [expr {$y < 867 * $core_scale ? $y + 35 : $y - 35}]
  sram_clock clk_[string map {/ _} [[$iterm getInst] getName]] $hist_root [list $iterm] $x $y
}

# vin_clk
# vout_clk leaves from the test clock mux by its own fast trunk through the south and east channels, so
# that it reaches its pad well ahead of the output registers. The registers' trunk goes up the west
# channel and along the band above the partition to the output taps.
set vin_root [[[$block findInst u_vin_clk_mux/u_cell] findITerm X] getNet]
lassign [clock_loads $vin_root] vin_macros vin_cells
set vout_pad_pin [[$block findInst u_pad_vout_clk/u_cell] findITerm c2p]
set ob_pins {}
foreach iterm $vin_macros {
  if {$iterm ne $vout_pad_pin} {
    dict lappend ob_pins [[$iterm getInst] getName] $iterm
  }
}

set vout_net [trunk clk_vout $vin_root [sc 45 55 700 20 1450 20 2200 20 2680 300 2680 1050 2680 1800 2680 2450]]
move_pins [list $vout_pad_pin] $vout_net

# Output port registers stand beside the east and north pads and are held in place. The spare clusters
# there are fixed too, but keep their masters and join the output group's leaves.
proc is_spare {inst} {
  return [string match spare* [$inst getName]]
}
set port_registers {}
set vin_sinks {}
foreach iterm $vin_cells {
  set inst [$iterm getInst]
  lassign [center_um $iterm] x y
  if {[$inst getPlacementStatus] eq "FIRM" && ![is_spare $inst] && ($x > 2500 * $core_scale || $y > 2500 * $core_scale)} {
    lappend port_registers $iterm
  } else {
    lappend vin_sinks $iterm
  }
}
# The output registers and the scan output selects drive their pads' inputs directly. Stronger cells
# sharpen that edge, which narrows the spread of the output window between the corners.
set flop_2 [$db findMaster sg13g2_sdfrbpq_2]
foreach iterm $port_registers {
  if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_sdfrbpq_1"} {
    [$iterm getInst] swapMaster $flop_2
  }
}
foreach inst [$block getInsts] {
  if {[string match u_scan_out_* [$inst getName]] && [[$inst getMaster] getName] eq "sg13g2_a21o_1"} {
    $inst swapMaster [$db findMaster sg13g2_a21o_2]
  }
}

set vin_tree [clock_buffer clk_vin_root sg13g2_buf_16 $vin_root {*}[sc 40 70]]
# The input group is port A and B's capture and the FIFO's write side, west of the history SRAMs and
# below the partition's top.
set vin_input {}
set vin_output {}
foreach iterm $vin_sinks {
  lassign [sink_um $iterm] x y
  if {$x < 1300 * $core_scale && $y < 2050 * $core_scale} {
    lappend vin_input $iterm
  } else {
    lappend vin_output $iterm
  }
}
make_tap clk_vin_input $vin_tree {*}[sc 300 300] $vin_input
set vin_west [trunk clk_vin_west $vin_tree [sc 15 850 15 1650 350 2170]]
set output_root [make_tap clk_vin_output $vin_west {*}[sc 1150 2170] $vin_output]
set vin_east [trunk clk_vin_east $vin_west [sc 1950 2170]]
make_tap clk_vin_ports $vin_east {*}[sc 2350 2500] $port_registers
dict for {sram iterms} $ob_pins {
  lassign [center_um [lindex $iterms 0]] x y
  if {$x > 2600 * $core_scale} {
    set x [expr {$x + 35}]
  } else {
    set y [expr {$y - 35}]
  }
  sram_clock clk_[string map {/ _} $sram] $output_root $iterms $x $y
}

# spi_sclk: a tree of its own from the mux, with its falling-edge branch behind the inverter
set sclk_mux [[[$block findInst u_sclk_mux/u_cell] findITerm X] getNet]
set sclk_loads [lindex [clock_loads $sclk_mux] 1]
set sclk_root [clock_buffer clk_sclk_root sg13g2_buf_8 $sclk_mux {*}[sc 1383 10]]
move_pins $sclk_loads $sclk_root
lappend listed_nets $sclk_root
dict set tap_roots clk_sclk_root [[$block findInst clk_sclk_root] findITerm A]
# The inverter that starts the falling-edge branch stands beside the root buffer, as a strong cell: placed
# where its old loads were, it drove its tree's root through 0.44 pF of wire, which put the falling-edge
# registers 1.9 ns after the mean in shift mode.
set sclk_root_xy [[$block findInst clk_sclk_root] getLocation]
foreach iterm $sclk_loads {
  set inst [$iterm getInst]
  if {[string match sg13g2_inv* [[$inst getMaster] getName]]} {
    lappend listed_nets [[$inst findITerm Y] getNet]
    $inst swapMaster [$db findMaster sg13g2_inv_8]
    $inst setLocation [expr {[lindex $sclk_root_xy 0] + round(8 * $dbu)}] [lindex $sclk_root_xy 1]
    $inst setPlacementStatus PLACED
    puts "SCLK falling-edge inverter [$inst getName] beside the root"
  }
}

# The trunks keep the default width. With double width and spacing (create_ndr, assign_ndr) on their 17
# nets they routed clean, but the ECO stage's incremental detailed routing then broke seven of them
# (DRT-0206, pins not visited), also with every cell on them held (runs/19).

# every gated net below a listed one gets its own tree
foreach inst [$block getInsts] {
  if {[gate_with_sinks $inst]} {
    lappend listed_nets [[$inst findITerm GCLK] getNet]
    dict set tap_roots [$inst getName] [$inst findITerm CLK]
  }
}
detailed_placement

# local trees
# Liberty's fanout limit of 8 binds the tree, so leaf clusters hold at most eight sinks.
clock_tree_synthesis -clk_nets [lmap net $listed_nets {$net getName}] \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_16 \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 100 -repair_clock_nets -apply_ndr none -obstruction_aware

# The tree builder copies a gate whose sinks lie far apart, and leaves the copy's clock pin open. It
# joins the original's clock net here.
foreach inst [$block getInsts] {
  if {[regexp {^clone_\d+_(.*)$} [$inst getName] -> original] && [[$inst findITerm CLK] getNet] eq "NULL"} {
    [$inst findITerm CLK] connect [[[$block findInst $original] findITerm CLK] getNet]
    puts "clock pin of [$inst getName] joined to its original's"
  }
}

# tree cells beside their loads
# The tree builder placed some trees' buffers up to 1 mm from the registers they serve, at the core's
# east edge, and the clock gates' weak outputs then drove the long wires. Every buffer of the local
# trees, every gate and every tap's register buffer moves to the middle of its own loads, repeated so
# that each level follows the one below it.
set tree_movable {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match clkbuf_* $name] || [string match *_regs_* $name] || [gate_with_sinks $inst]} {
    lappend tree_movable $inst
  }
}
for {set pass 0} {$pass < 12} {incr pass} {
  foreach inst $tree_movable {
    set output [$inst findITerm [expr {[$inst findITerm GCLK] ne "NULL" ? "GCLK" : "X"}]]
    set xs {}
    set ys {}
    foreach load [[$output getNet] getITerms] {
      if {[$load isInputSignal]} {
        lassign [[$load getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs]} {
      $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    }
  }
}
# Dummy loads
# The tree builder's dummy loads were legalised up to 1 mm from the buffers they load, and their wires
# slowed the edges at the registers beside them. Each goes next to its driver.
set moved 0
foreach inst [$block getInsts] {
  if {![string match clkload* [$inst getName]]} {
    continue
  }
  set driver [[[$inst findITerm A] getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set target [iterm_xy $driver]
  if {[distance [iterm_xy [$inst findITerm A]] $target] > round(50 * $dbu)} {
    move_to $inst $target
    incr moved
  }
}
puts "dummy loads moved beside their drivers: $moved"

# Far registers
# A register more than 450 um from its clock driver has a slow edge (over 150 ps at typical). Such
# registers get a buffer of their own, one for each group within 200 um, ahead of the latency balance.
estimate_parasitics -placement
set register_clocks {}
foreach pin [all_registers -clock_pins] {
  dict set register_clocks [sta::sta_to_db_pin $pin] $pin
}
set far_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  set source [iterm_xy [$net getFirstOutput]]
  set far {}
  foreach iterm [$net getITerms] {
    if {[dict exists $register_clocks $iterm] && [distance [iterm_xy $iterm] $source] > round(450 * $dbu)} {
      lappend far $iterm
    }
  }
  while {[llength $far] > 0} {
    set seed [iterm_xy [lindex $far 0]]
    set group {}
    set rest {}
    foreach iterm $far {
      if {[distance [iterm_xy $iterm] $seed] <= round(200 * $dbu)} {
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
      set x [expr {$x + $pin_x / double($dbu) / [llength $group]}]
      set y [expr {$y + $pin_y / double($dbu) / [llength $group]}]
      lappend pins [dict get $register_clocks $iterm]
    }
    incr far_buffers
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins -location [list $x $y] \
      -buffer_name clkbuf_far_$far_buffers -net_name clknet_far_$far_buffers
    [[lindex $group 0] getNet] setSigType CLOCK
    puts "far-register buffer clkbuf_far_$far_buffers on [$net getName]: [llength $pins] registers"
  }
}
detailed_placement

# latency balance
# Every group of registers (a clock gate's, or one of a tap's register squares) is measured at the slow
# corner, and delay goes in front of its root pin until its mean arrival meets its target. core_clk and
# SCLK share one target: the latest group, or the partition's pin arrival plus its internal latency if
# that is later, and then the partition's pin waits instead. Both vin_clk groups share another, since
# scan shift runs every tree on core_clk. The video trees' long trunks set it about 2 ns behind the
# core's, which the shift-mode hold repair makes up. The vout_clk pad leads the output registers by
# vout_lead, and the rest of the output window is made up by delay ahead of the output pads
# (vout_hold.tcl).
set vout_lead 1.2
set_propagated_clock [all_clocks]

proc root_group {inst} {
  global tap_roots
  set net [[$inst findITerm [expr {[$inst findITerm CLK] ne "NULL" ? "CLK" : "GATE_N"}]] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set upper [$driver getInst]
    if {[string match sg13g2_slgcp* [[$upper getMaster] getName]]} {
      # the tree builder copies some gates
      dict set tap_roots [$upper getName] [$upper findITerm CLK]
    }
    if {[dict exists $tap_roots [$upper getName]]} {
      return [$upper getName]
    }
    # registers on the inverted branch take the falling edge, and are not balanced
    if {![string match sg13g2_buf* [[$upper getMaster] getName]]} {
      return ""
    }
    set net [[$upper findITerm A] getNet]
  }
  return ""
}

proc tree_of {pin} {
  set upper [$pin getInst]
  while {![regexp {^clk_(core|vin_input|vin|vout|sclk)(_|$)} [$upper getName] -> tree]} {
    set upper [[[[$upper findITerm [expr {[$upper findITerm A] ne "NULL" ? "A" : "CLK"}]] getNet] getFirstOutput] getInst]
  }
  return [dict get {core core vin_input vin_in vin vin vout vin sclk sclk} $tree]
}

proc arrival {pin_name {bound max}} {
  return [get_property [get_pins $pin_name] arrival_${bound}_rise]
}

# Clock pins of the registers, macros aside, each with its latency group
proc grouped_clock_pins {} {
  set found {}
  foreach pin [all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {![[$inst getMaster] isBlock]} {
      set group [root_group $inst]
      if {$group ne ""} {
        lappend found $pin $group
      }
    }
  }
  return $found
}

# A group's mean leaves its spare registers out. A group of spares alone is listed in spare_groups: it is
# delayed up to its tree's target but never sets it.
set spare_groups {}
proc group_means {} {
  set arrivals {}
  set spares {}
  foreach {pin group} [grouped_clock_pins] {
    if {[is_spare [sta::sta_to_db_inst [get_cells -of_objects $pin]]]} {
      dict lappend spares $group [get_property $pin arrival_max_rise]
    } else {
      dict lappend arrivals $group [get_property $pin arrival_max_rise]
    }
  }
  dict for {group times} $spares {
    if {![dict exists $arrivals $group]} {
      dict set arrivals $group $times
      if {$group ni $::spare_groups} {
        lappend ::spare_groups $group
      }
    }
  }
  return [dict map {group times} $arrivals {expr {[tcl::mathop::+ {*}$times] / [llength $times]}}]
}

# Delay cells and buffers in front of a pin, stacked at its cell. A delay cell gives about 0.55 ns at
# the slow corner and 0.25 at the fast one, a buffer about a fifth of that, close to the partition's own
# ratio between the corners.
set delay_buffers 0
proc delay_pin {pin shortfall {rounding 0.0}} {
  set location [lmap value [[$pin getInst] getLocation] {expr {$value / double($::dbu)}}]
  set name [[$pin getInst] getName]/[[$pin getMTerm] getName]
  set coarse [expr {max(0, int(($shortfall - 0.2) / 0.55))}]
  set fine [expr {max(0, int(($shortfall - 0.55 * $coarse) / 0.1 + $rounding))}]
  foreach {count cell} [list $coarse sg13g2_dlygate4sd3_1 $fine sg13g2_buf_2] {
    for {set index 0} {$index < $count} {incr index} {
      incr ::delay_buffers
      insert_buffer -buffer_cell $cell -load_pins [get_pins $name] -location $location \
        -buffer_name clkdelay_$::delay_buffers -net_name clkdelay_net_$::delay_buffers
    }
  }
  return [expr {$coarse + $fine}]
}

# The tap above a group's root pin
set tap_names {clk_core_sw clk_core_hist clk_core_centre clk_vin_input clk_vin_output clk_vin_ports
  clk_sclk_root clk_core_edi clk_vout_0}
proc tap_of {pin} {
  set upper [$pin getInst]
  while {[$upper getName] ni $::tap_names} {
    set upper [[[[$upper findITerm [expr {[$upper findITerm A] ne "NULL" ? "A" : "CLK"}]] getNet] getFirstOutput] getInst]
  }
  return $upper
}

# Round 1 delays each tap by what all its groups share, later rounds each group by what is left. The
# partition's internal latency comes from its routed views, while the chip's groups are estimated here:
# on revision C's first build they came out 0.14 ns earlier once routed and the partition's flops did
# not, so the partition's flops set the insertion (3.021 ns). Its pin is aimed edi_lead ahead of the
# target.
set edi_lead 0.15
proc lead_of {group} {
  return [expr {$group eq "clk_core_edi" ? $::edi_lead : 0.0}]
}
for {set round 1} {$round <= 4} {incr round} {
  estimate_parasitics -placement
  set means [group_means]
  set balance_roots [dict merge $tap_roots [dict create \
    clk_core_edi [[$block findInst clk_core_edi] findITerm A] clk_vout_0 [[$block findInst clk_vout_0] findITerm A]]]
  dict set means clk_core_edi [expr {[arrival u_edi/clk] + [dict get $edi_latency slow]}]
  dict set means clk_vout_0 [expr {[arrival u_pad_vout_clk/u_cell/c2p] + $vout_lead}]
  if {$round == 1} {
    set targets {core 0 vin_in 0 vin 0 sclk 0}
    dict for {group mean} $means {
      set tree [tree_of [dict get $balance_roots $group]]
      dict set trees $group $tree
      if {$group ni $spare_groups && $mean > [dict get $targets $tree]} {
        dict set targets $tree $mean
      }
    }
    puts "latest groups at slow: $targets"
    set core_target [tcl::mathfunc::max [dict get $targets core] [dict get $targets sclk]]
    set video_target [tcl::mathfunc::max [dict get $targets vin] [dict get $targets vin_in]]
    set targets [dict create core $core_target sclk $core_target vin $video_target vin_in $video_target]
    puts [format "latency targets at slow: core_clk and SCLK %.3f ns, vin_clk %.3f ns" $core_target $video_target]
    foreach {group mean} [lsort -stride 2 -index 1 -real $means] {
      puts [format "  group %s (%s): %.3f ns%s" $group [dict get $trees $group] $mean \
        [expr {$group in $spare_groups ? ", spares alone" : ""}]]
    }
  }
  set added 0
  if {$round == 1} {
    set latest {}
    dict for {group mean} $means {
      if {$group in $spare_groups} {
        continue
      }
      set tap [[tap_of [dict get $balance_roots $group]] getName]
      if {![dict exists $latest $tap] || $mean > [dict get $latest $tap]} {
        dict set latest $tap $mean
      }
      dict set tap_tree $tap [dict get $trees $group]
    }
    dict for {tap mean} $latest {
      set shortfall [expr {[dict get $targets [dict get $tap_tree $tap]] - [lead_of $tap] - $mean}]
      puts [format "tap %s: latest group %.3f ns, %.3f ns short" $tap $mean $shortfall]
      incr added [delay_pin [[$block findInst $tap] findITerm A] $shortfall]
    }
  } else {
    dict for {group mean} $means {
      if {![dict exists $trees $group]} {
        dict set trees $group [tree_of [dict get $balance_roots $group]]
      }
      set shortfall [expr {[dict get $targets [dict get $trees $group]] - [lead_of $group] - $mean}]
      incr added [delay_pin [dict get $balance_roots $group] $shortfall [expr {$round == 4 ? 0.5 : 0.0}]]
    }
  }
  puts [format "latency balance, round %d: %d buffers added" $round $added]
}
detailed_placement

# clock arrivals after the balance
proc report_tree_arrivals {} {
  set slow {}
  set fast {}
  foreach {pin group} [grouped_clock_pins] {
    set tree [tree_of [dict get $::balance_roots $group]]
    if {[is_spare [sta::sta_to_db_inst [get_cells -of_objects $pin]]]} {
      set tree "$tree spares"
    }
    dict lappend slow $tree [get_property $pin arrival_max_rise]
    dict lappend fast $tree [get_property $pin arrival_min_rise]
  }
  foreach tree [dict keys $slow] {
    foreach corner {slow fast} {
      set times [lsort -real [dict get [set $corner] $tree]]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      puts [format "%s clock arrival %s: %d pins, %.3f to %.3f ns, mean %.3f" $tree $corner [llength $times] \
        [lindex $times 0] [lindex $times end] $mean]
    }
  }
  foreach pin {u_edi/clk u_pad_vout_clk/u_cell/c2p} {
    puts [format "%s clock arrival: slow %.3f, fast %.3f" $pin [arrival $pin max] [arrival $pin min]]
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $::sram_masters} {
      set pin [$inst getName]/[expr {[$inst findITerm B_CLK] ne "NULL" ? "B_CLK" : "A_CLK"}]
      puts [format "%s clock arrival: slow %.3f, fast %.3f" $pin [arrival $pin max] [arrival $pin min]]
    }
  }
}
estimate_parasitics -placement
report_tree_arrivals
report_checks -path_delay max -scenes slow -format slack_only
report_checks -path_delay min -scenes fast -format slack_only

set tree_cells [hold_tree_cells]

# Slew and capacitance, with the test pins free as at placement. Setup and hold follow in both modes
# (repair.tcl).
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports {test_mode scan_en}]
detailed_placement
check_placement -verbose
release_tree_cells $tree_cells
estimate_parasitics -placement

# supplies of the cells added since the grid
global_connect
write_db $chip_dir/4_1_cts.odb

# reports
report_tree_arrivals
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_cts_electrical.rpt
report_checks -path_delay max -scenes slow -format slack_only
report_checks -path_delay min -scenes fast -format slack_only
report_design_area
