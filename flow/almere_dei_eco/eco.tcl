# Late change on the signed-off chip: the patched netlist's changed cones go into the routed database
# (scripts/eco_cones.py), beside the logic that they connect to. Only new cells move, and repair touches
# only new cells and nets.
source flow/almere_dei/load.tcl
package require json
eco_session 6_0_frozen
source flow/almere_dei/revision.tcl
revision_release
set db [ord::get_db]
set block [ord::get_db_block]
set reports $chip_dir/reports
file mkdir $reports

set file [open $chip_dir/eco_patch.json]
set patch [json::json2dict [read $file]]
close $file

eco_start

# The database keeps the netlist's brackets escaped in cell names
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# Nets of the patch
set new_nets [dict create]
proc patch_net {ref} {
  global block new_nets
  set kind [lindex [dict keys $ref] 0]
  set value [dict get $ref $kind]
  switch $kind {
    new {
      if {![dict exists $new_nets $value]} {
        dict set new_nets $value [odb::dbNet_create $block eco_net_[dict size $new_nets]]
      }
      return [dict get $new_nets $value]
    }
    pin {
      lassign $value inst_name pin_name
      set inst [$block findInst [db_name $inst_name]]
      if {$inst eq "NULL"} {
        error "patch refers to $inst_name, which the routed database lacks"
      }
      set iterm [$inst findITerm $pin_name]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block eco_net_[dict size $new_nets]_$pin_name]
        dict set new_nets $inst_name/$pin_name $net
        $iterm connect $net
      }
      return $net
    }
    net {
      set net [$block findNet [db_name $value]]
      if {$net eq "NULL"} {
        error "patch refers to net $value, which the routed database lacks"
      }
      return $net
    }
    port {
      set bterm [$block findBTerm $value]
      if {$bterm eq "NULL"} {
        error "patch refers to port $value, which the routed database lacks"
      }
      return [$bterm getNet]
    }
  }
  error "patch net not understood: $ref"
}

# New cells
# Registers keep the names of the patched netlist, so that equivalence pairs them, and become scan flops
# like every frozen one. Gates get new names.
set scan_twin {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}
set new_insts {}
set scan_registers {}
set clock_pins {}
set created 0
dict for {name cell} [dict get $patch new_cells] {
  set master_name [dict get $cell master]
  set register [expr {[lsearch -exact [dict get $patch new_registers] $name] >= 0}]
  if {$register && [string match sg13g2_df* $master_name]} {
    if {![dict exists $scan_twin $master_name]} {
      error "new register $name is a $master_name, which has no scan twin here"
    }
    set master_name [dict get $scan_twin $master_name]
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name"
  }
  if {$register} {
    set inst_name $name
  } else {
    set inst_name [file dirname $name]/eco_[file tail $name]
    regsub {^\./} $inst_name {} inst_name
  }
  set inst [odb::dbInst_create $block $master [db_name $inst_name]]
  incr created
  lappend new_insts $inst
  if {[string match sg13g2_sdf* $master_name]} {
    lappend scan_registers $inst
  }
  dict for {pin ref} [dict get $cell pins] {
    if {[dict exists $ref clock]} {
      lappend clock_pins [$inst findITerm $pin] [dict get $ref clock]
    } else {
      [$inst findITerm $pin] connect [patch_net $ref]
    }
  }
}
puts "new cells: $created, new nets: [dict size $new_nets]"

# Changed endpoints of frozen cells
set lost_loads {}
foreach endpoint [dict get $patch endpoints] {
  set cell [dict get $endpoint cell]
  set pin [dict get $endpoint pin]
  if {$cell eq ""} {
    error "a chip output port changed: $pin"
  }
  set inst [$block findInst [db_name $cell]]
  if {$inst eq "NULL"} {
    error "changed endpoint $cell/$pin is not in the routed database"
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    if {[$old getWire] ne "NULL"} {
      odb::dbWire_destroy [$old getWire]
    }
    lappend lost_loads $old
  }
  $iterm connect [patch_net [dict get $endpoint net]]
}
puts "endpoints connected to new logic: [llength [dict get $patch endpoints]]"

# The replaced cones stay in place without loads, so that no frozen cell moves and the frozen nets keep
# their loads and wires. Nets that lost a load are routed again.
proc real_loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
      incr count
    }
  }
  return $count
}
set dead 0
foreach net [lsort -unique $lost_loads] {
  if {[real_loads $net] == 0} {
    incr dead
  }
}
puts "frozen nets left without loads: $dead"

# Synthesis's buffers
# Synthesis sized the patch's buffers on its own load estimates, for a netlist that the placement below
# does not keep: on revision C they took 245 um2 (a buf_16 and a buf_8 each on ten loads, over the fanout
# limit, and a buf_8 on each of two frozen nets, behind the tap that every frozen net's new loads get
# anyway). Each goes, its loads joining its input's net, and repair buffers and sizes the placed nets by
# their own wires. A buffer stays where it drives a port, or frozen pins from a frozen net.
set unbuffered 0
set unbuffered_area 0.0
foreach inst $new_insts {
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    continue
  }
  set in [[$inst findITerm A] getNet]
  set out [[$inst findITerm X] getNet]
  if {$in eq "NULL" || $out eq "NULL" || [llength [$out getBTerms]] > 0} {
    continue
  }
  set in_new [expr {[lsearch -exact [dict values $new_nets] $in] >= 0}]
  set loads [lmap iterm [$out getITerms] {expr {[$iterm getInst] eq $inst ? [continue] : $iterm}}]
  set frozen_loads [lmap iterm $loads {expr {[lsearch -exact $new_insts [$iterm getInst]] >= 0 ? [continue] : $iterm}}]
  if {!$in_new && [llength $frozen_loads]} {
    continue
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $in
  }
  set master [$inst getMaster]
  set unbuffered_area [expr {$unbuffered_area + [$master getWidth] * double([$master getHeight]) / 1e6}]
  set new_insts [lsearch -all -inline -not -exact $new_insts $inst]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out
  incr unbuffered
}
puts [format "synthesis buffers taken out of the patch: %d (%.1f um2)" $unbuffered $unbuffered_area]

set is_new [dict create]
foreach inst $new_insts {
  dict set is_new $inst 1
}
set frozen_insts {}
foreach inst [$block getInsts] {
  if {![dict exists $is_new $inst]} {
    lappend frozen_insts $inst
  }
}

# Placement
# Each new cell goes to the mean of the pins that it connects to, frozen pins fixed, until the new cells
# settle. The history controller around them is over 90% full, so a first pass that stopped there spread
# the new logic over 200 um in legalisation, and its wires cost the motion total's compare 2.8 ns. The
# cells are therefore also drawn to the nearest place with room for them, then legalised with every
# frozen cell locked.
set position [dict create]
foreach inst $new_insts {
  dict set position $inst {}
}
proc settle_new_cells {rounds anchor weight} {
  global new_insts position
  for {set round 0} {$round < $rounds} {incr round} {
    foreach inst $new_insts {
      settle_cell $inst $anchor $weight
    }
  }
}
proc settle_cell {inst anchor weight} {
  global position
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  if {$anchor ne {}} {
    set sum_x [expr {$weight * [lindex $anchor 0]}]
    set sum_y [expr {$weight * [lindex $anchor 1]}]
    set count $weight
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} {
        continue
      }
      if {[dict exists $position $other_inst]} {
        set xy [dict get $position $other_inst]
        if {$xy eq {}} {
          continue
        }
      } else {
        set xy [iterm_xy $other]
      }
      set sum_x [expr {$sum_x + [lindex $xy 0]}]
      set sum_y [expr {$sum_y + [lindex $xy 1]}]
      incr count
    }
  }
  if {$count} {
    dict set position $inst [list [expr {int($sum_x / $count)}] [expr {int($sum_y / $count)}]]
  }
}
settle_new_cells 40 {} 0

# Free row area in 50 um bins around the settled cells; the anchor is the nearest bin whose 3 x 3
# neighbourhood has twice the new cells' area free
set bin 50000
set new_area 0.0
set sum_x 0.0
set sum_y 0.0
foreach inst $new_insts {
  set master [$inst getMaster]
  set new_area [expr {$new_area + [$master getWidth] * double([$master getHeight])}]
  lassign [dict get $position $inst] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
set centre [list [expr {$sum_x / [llength $new_insts]}] [expr {$sum_y / [llength $new_insts]}]]
set free [dict create]
proc add_area {bx by area} {
  global free
  set key $bx,$by
  dict set free $key [expr {([dict exists $free $key] ? [dict get $free $key] : 0.0) + $area}]
}
foreach row [$block getRows] {
  set box [$row getBBox]
  for {set x [$box xMin]} {$x < [$box xMax]} {set x [expr {($x / $bin + 1) * $bin}]} {
    set end [expr {min([$box xMax], ($x / $bin + 1) * $bin)}]
    add_area [expr {$x / $bin}] [expr {[$box yMin] / $bin}] [expr {($end - $x) * double([$box dy])}]
  }
}
foreach inst $frozen_insts {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isPad] || [string match FILLER_* [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  add_area [expr {$x / $bin}] [expr {$y / $bin}] [expr {-[$master getWidth] * double([$master getHeight])}]
}
set anchor {}
set centre_bx [expr {int([lindex $centre 0]) / $bin}]
set centre_by [expr {int([lindex $centre 1]) / $bin}]
for {set bx [expr {$centre_bx - 8}]} {$bx <= $centre_bx + 8} {incr bx} {
  for {set by [expr {$centre_by - 8}]} {$by <= $centre_by + 8} {incr by} {
    set room 0.0
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        set key [expr {$bx + $dx}],[expr {$by + $dy}]
        if {[dict exists $free $key]} {
          set room [expr {$room + [dict get $free $key]}]
        }
      }
    }
    if {$room < 2 * $new_area} {
      continue
    }
    set xy [list [expr {$bx * $bin + $bin / 2}] [expr {$by * $bin + $bin / 2}]]
    set gap [distance $xy $centre]
    if {$anchor eq {} || $gap < [lindex $anchor 1]} {
      set anchor [list $xy $gap]
    }
  }
}
if {$anchor eq {}} {
  error "no room for the new logic within 400 um of [lmap v $centre {expr {$v / 1000.0}}]"
}
puts "new logic: [format %.0f [expr {$new_area / 1e6}]] um2, settled at [lmap v $centre {expr {int($v) / 1000}}] um, drawn to [lmap v [lindex $anchor 0] {expr {$v / 1000}}] um"
settle_new_cells 40 [lindex $anchor 0] 2

foreach inst $new_insts {
  set xy [dict get $position $inst]
  if {$xy eq {}} {
    error "new cell [$inst getName] connects to nothing placed"
  }
  move_to $inst $xy
}

# Scan
# The new registers form one segment of the chain that passes nearest them. It goes in after the frozen
# flop nearest their centre whose chain successor follows it directly, with both on core_clk's rising
# edge like the new registers, so that no lockup latch is needed. A synchroniser's first stage keeps its
# second stage as its only load, and no segment ends on one. The segment's first scan input and the scan
# enables join their frozen nets through the taps below.
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  set edge rise
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {}
    }
    set source [$driver getInst]
    switch -glob -- [[$source getMaster] getName] {
      sg13g2_buf_* - sg13g2_dlygate* { set net [[$source findITerm A] getNet] }
      sg13g2_slgcp_* { set net [[$source findITerm CLK] getNet] }
      sg13g2_inv_* {
        set net [[$source findITerm A] getNet]
        set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
      }
      default { return [list [$source getName] $edge] }
    }
  }
  return {}
}
set core_clock [list u_pad_core_clk/u_cell rise]
set sum_x 0
set sum_y 0
foreach inst $scan_registers {
  lassign [$inst getLocation] x y
  incr sum_x $x
  incr sum_y $y
}
set scan_centre [list [expr {$sum_x / [llength $scan_registers]}] [expr {$sum_y / [llength $scan_registers]}]]
set candidates {}
foreach inst $frozen_insts {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && ![string match */meta* [$inst getName]]} {
    lappend candidates [list [distance [$inst getLocation] $scan_centre] [$inst getName] $inst]
  }
}
set insert_after {}
foreach candidate [lsort -integer -index 0 [lsort -index 1 $candidates]] {
  set flop [lindex $candidate 2]
  set chain_net [[$flop findITerm Q] getNet]
  set successors {}
  foreach load [$chain_net getITerms] {
    if {[[$load getMTerm] getName] eq "SCD"} {
      lappend successors $load
    }
  }
  if {[llength $successors] != 1 || [clock_source $flop] ne $core_clock
      || [clock_source [[lindex $successors 0] getInst]] ne $core_clock
      || [string match */meta* [[[lindex $successors 0] getInst] getName]]} {
    continue
  }
  set insert_after [list $flop $chain_net [lindex $successors 0]]
  break
}
if {$insert_after eq {}} {
  error "no frozen core_clk flop near the new registers takes a segment"
}
lassign $insert_after flop chain_net successor
set order {}
set rest $scan_registers
set xy [$flop getLocation]
while {[llength $rest]} {
  set nearest [lindex [lsort -integer -index 0 [lmap inst $rest {list [distance [$inst getLocation] $xy] $inst}]] 0 1]
  lappend order $nearest
  set rest [lsearch -all -inline -not -exact $rest $nearest]
  set xy [$nearest getLocation]
}
set scan_enable_root [[[$block findInst u_pad_scan_en/u_cell] findITerm p2c] getNet]
set net $chain_net
foreach inst $order {
  [$inst findITerm SCD] connect $net
  [$inst findITerm SCE] connect $scan_enable_root
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block eco_scan_[llength $order]_[lsearch -exact $order $inst]]
    [$inst findITerm Q] connect $net
  }
}
# The segment's last output reaches the frozen flop through a delay cell of its own. That flop is held, so
# the repair can put no hold buffer in front of its scan input, and on revision C's first build it stopped
# there (RSZ-3009, insert_buffer with no loads).
set tail [odb::dbInst_create $block [$db findMaster sg13g2_dlygate4sd3_1] eco_scan_tail]
set tail_net [odb::dbNet_create $block eco_scan_tail_net]
[$tail findITerm A] connect $net
[$tail findITerm X] connect $tail_net
$tail setLocation {*}[[$successor getInst] getLocation]
$tail setPlacementStatus PLACED
$successor disconnect
$successor connect $tail_net
puts "scan: [llength $order] new flops after [$flop getName] (net [$chain_net getName]), ahead of [[$successor getInst] getName], from [[lindex $order 0] getName] to [[lindex $order end] getName]"

# Clock pins
# A new cell's clock pin joins a net of its clock's tree with room under the fanout limit of 8.
proc tree_nets {root} {
  global is_new
  set nets [list $root]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]
          && ![dict exists $is_new $inst]} {
        set out [[$inst findITerm X] getNet]
        if {$out ne "NULL"} {
          lappend nets $out
        }
      }
    }
  }
  return $nets
}
# A new clock gate and the buffers behind it add about 0.5 ns, so a gate on a leaf net clocked its
# registers up to 0.5 ns after the frozen flops (flat skew 0.718 ns). A leaf is a net with flops or latches
# among its loads: on revision C's first build a net of clock gates counted as one, and the register
# file's new gate took a net 1.2 ns before the flops (flat skew 1.295 ns). Each gate instead takes the tree net,
# out of the delay cells' branches (they set the port registers' skew) and under the fanout limit, whose
# arrival lies nearest 0.5 ns before the nearest leaf's, with 0.05 ns a 100 um against distance. A net
# over 150 um away is not taken: a gate 395 um from its net loaded that branch of the register file's
# clock and cost a frozen path 0.09 ns.
proc driver_arrival {net} {
  set driver [$net getFirstOutput]
  set name [[$driver getInst] getName]/[[$driver getMTerm] getName]
  if {[catch {get_property [get_pins [string map {[ \\[ ] \\]} $name]] arrival_max_rise} arrival]} {
    return {}
  }
  return $arrival
}
foreach {iterm ref} $clock_pins {
  lassign $ref root_inst root_pin
  set root [[[$block findInst [db_name $root_inst]] findITerm $root_pin] getNet]
  set xy [iterm_xy $iterm]
  set candidates {}
  set leaf {}
  foreach net [tree_nets $root] {
    set sinks 0
    set registers 0
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        incr sinks
        if {[regexp {^sg13g2_(sdf|df|dll)} [[[$load getInst] getMaster] getName]]} {
          incr registers
        }
      }
    }
    if {$sinks >= 8 || [string match *clkdelay* [[[$net getFirstOutput] getInst] getName]]} {
      continue
    }
    set gap [distance $xy [iterm_xy [$net getFirstOutput]]]
    set arrival [driver_arrival $net]
    if {$arrival eq {}} {
      continue
    }
    lappend candidates [list $net $gap $arrival]
    if {$registers > 0 && ($leaf eq {} || $gap < [lindex $leaf 1])} {
      set leaf [list $net $gap $arrival]
    }
  }
  if {$leaf eq {}} {
    error "no leaf of the tree from $root_inst/$root_pin has room for [[$iterm getInst] getName]"
  }
  set target [expr {[lindex $leaf 2] - 0.5}]
  set best {}
  foreach candidate $candidates {
    lassign $candidate net gap arrival
    if {$gap > 150000 && $net ne [lindex $leaf 0]} {
      continue
    }
    set score [expr {abs($arrival - $target) + $gap / 1000.0 * 0.0005}]
    if {$best eq {} || $score < [lindex $best 3]} {
      set best [list $net $gap $arrival $score]
    }
  }
  $iterm connect [lindex $best 0]
  puts "clock of [[$iterm getInst] getName]: [[lindex $best 0] getName] at [lindex $best 2] ns (leaf [lindex $leaf 2] ns), [expr {[lindex $best 1] / 1000.0}] um from its driver"
}

# Taps on frozen nets
# The new logic's loads on a frozen net sit behind buffers of their own, at most 8 loads each, driven
# from the copy of the net (through the frozen buffers) that lies nearest and has room, so that no frozen
# net takes more than one load a group and repair never has to rebuffer a frozen net.
# A tap is a buf_1 where its branch spans at most 300 um, and a buf_2 beyond: a buf_1 over a longer
# branch took a buf_8 repeater from repair_design, which buffers a wire before it resizes its driver.
# Repair then sizes the taps by their paths' slack.
set taps 0
set new_loads [dict create]
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [string match eco_* [$net getName]]
        || [$net getSigType] in {POWER GROUND CLOCK} || [[$iterm getMTerm] getName] eq "CLK"} {
      continue
    }
    dict lappend new_loads $net $iterm
  }
}
dict for {net loads} $new_loads {
  set loads [lsort -command {apply {{a b} {expr {[lindex [iterm_xy $a] 0] - [lindex [iterm_xy $b] 0]}}}} $loads]
  set groups [expr {int(ceil([llength $loads] / 8.0))}]
  set size [expr {int(ceil([llength $loads] / double($groups)))}]
  for {set start 0} {$start < [llength $loads]} {incr start $size} {
    set group [lrange $loads $start [expr {$start + $size - 1}]]
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
      lassign [iterm_xy $iterm] x y
      incr sum_x $x
      incr sum_y $y
    }
    set xy [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
    set best {}
    foreach copy [tree_nets $net] {
      set sinks 0
      foreach load [$copy getITerms] {
        if {[$load isInputSignal] && [lsearch -exact $loads $load] < 0
            && [[[$load getInst] getMaster] getName] ne "sg13g2_antennanp"} {
          incr sinks
        }
      }
      set driver [$copy getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set gap [distance $xy [iterm_xy $driver]]
      set full [expr {$sinks >= 8}]
      if {$best eq {} || [list $full $gap] < [lrange $best 1 2]} {
        set best [list $copy $full $gap]
      }
    }
    if {$best eq {}} {
      error "no driven copy of [$net getName]"
    }
    # the branch runs from the copy's driver to the group's loads
    lassign [iterm_xy [[lindex $best 0] getFirstOutput]] x_min y_min
    set x_max $x_min
    set y_max $y_min
    foreach iterm $group {
      lassign [iterm_xy $iterm] x y
      set x_min [expr {min($x_min, $x)}]
      set x_max [expr {max($x_max, $x)}]
      set y_min [expr {min($y_min, $y)}]
      set y_max [expr {max($y_max, $y)}]
    }
    set span [expr {($x_max - $x_min + $y_max - $y_min) / 1000.0}]
    set tap_master [expr {$span > 300 ? "sg13g2_buf_2" : "sg13g2_buf_1"}]
    set buffer [odb::dbInst_create $block [$db findMaster $tap_master] eco_tap_$taps]
    set branch [odb::dbNet_create $block eco_tapnet_$taps]
    incr taps
    lassign $best copy full
    [$buffer findITerm A] connect $copy
    [$buffer findITerm X] connect $branch
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $branch
    }
    # A full net hands its frozen load nearest to the tap over to it, to stay within the fanout limit.
    if {$full} {
      set nearest {}
      foreach load [$copy getITerms] {
        if {![$load isInputSignal] || [$load getInst] eq $buffer
            || [[[$load getInst] getMaster] getName] eq "sg13g2_antennanp"} {
          continue
        }
        set gap [distance $xy [iterm_xy $load]]
        if {$nearest eq {} || $gap < [lindex $nearest 1]} {
          set nearest [list $load $gap]
        }
      }
      set moved [lindex $nearest 0]
      $moved disconnect
      $moved connect $branch
      puts "tap on full net [$copy getName] takes [[$moved getInst] getName]/[[$moved getMTerm] getName]"
    }
    # next to the copy's driver, so that the frozen net gains a short stub and the new branch the wire
    move_to $buffer [iterm_xy [$copy getFirstOutput]]
    lappend new_insts $buffer
    dict set is_new $buffer 1
  }
}
puts "tap buffers on frozen nets: $taps"

# New clock gates take scan_en on their test pin, as the frozen ones do
set scan_enable {}
foreach inst $frozen_insts {
  if {[string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
    set scan_enable [[$inst findITerm SCE] getNet]
    break
  }
}
foreach inst $new_insts {
  if {[string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
    set test_pin [$inst findITerm SCE]
    set tie_net [$test_pin getNet]
    $test_pin disconnect
    $test_pin connect $scan_enable
    if {[real_loads $tie_net] == 0} {
      set tie [[$tie_net getFirstOutput] getInst]
      set new_insts [lsearch -all -inline -not -exact $new_insts $tie]
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }
  }
}

# Gated clocks of the new logic
# A new clock gate drives its registers through buffers of at most 8 loads each, placed at the middle of
# their registers, since its output alone is held to the same fanout limit as the tree's leaves.
set clock_buffers 0
foreach inst $new_insts {
  if {![string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  set sinks [lsort -command {apply {{a b} {expr {[lindex [iterm_xy $a] 0] - [lindex [iterm_xy $b] 0]}}}} \
    [lmap iterm [$gated getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
  if {[llength $sinks] <= 8} {
    continue
  }
  set groups [expr {int(ceil([llength $sinks] / 8.0))}]
  set size [expr {int(ceil([llength $sinks] / double($groups)))}]
  for {set start 0} {$start < [llength $sinks]} {incr start $size} {
    set group [lrange $sinks $start [expr {$start + $size - 1}]]
    set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_4] eco_clkbuf_$clock_buffers]
    set branch [odb::dbNet_create $block eco_clknet_$clock_buffers]
    $branch setSigType CLOCK
    incr clock_buffers
    [$buffer findITerm A] connect $gated
    [$buffer findITerm X] connect $branch
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $branch
      lassign [dict get $position [$iterm getInst]] x y
      incr sum_x $x
      incr sum_y $y
    }
    move_to $buffer [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
    lappend new_insts $buffer
  }
  $gated setSigType CLOCK
}
puts "clock buffers for the new gated clocks: $clock_buffers"

# Legalisation with the frozen cells locked
proc place_new_cells {frozen_insts} {
  set status [dict create]
  foreach inst $frozen_insts {
    dict set status $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  dict for {inst placement} $status {
    $inst setPlacementStatus $placement
  }
  global_connect
}
place_new_cells $frozen_insts

# Repair of the new logic alone
# Frozen cells and nets are marked do-not-touch in the database for the repair, and get their own marks
# back after it. The frozen parasitics stay read, and the new nets are short, so they are timed on pin
# loads until the final extraction.
set touch_marks {}
foreach inst $frozen_insts {
  lappend touch_marks $inst [$inst isDoNotTouch]
  $inst setDoNotTouch 1
}
foreach net [$block getNets] {
  if {![string match eco_* [$net getName]] && [$net getSigType] ni {POWER GROUND}} {
    lappend touch_marks $net [$net isDoNotTouch]
    $net setDoNotTouch 1
  }
}
# The new nets have no extracted parasitics, so repair works on wires estimated from placement.
estimate_parasitics -placement
report_scenes "with the new logic, wires estimated"
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.3
repair_timing -hold -hold_margin 0.1
place_new_cells $frozen_insts
foreach {object mark} $touch_marks {
  $object setDoNotTouch $mark
}
report_scenes "after repair of the new logic"

set frozen_names [lmap inst $frozen_insts {$inst getName}]
# Buffers from repair carry the prefix of the new logic too, so that the frozen comparison can tell them
set frozen_name_set [dict create]
foreach name $frozen_names {
  dict set frozen_name_set $name 1
}
set registers [lmap name [dict get $patch new_registers] {db_name $name}]
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $frozen_name_set $name] && ![string match *eco_* $name] && $name ni $registers
      && ![string match FILLER_* $name]} {
    $inst rename eco_$name
    incr renamed
  }
}
puts "repair cells renamed: $renamed"

eco_finish 6_1_eco 0
