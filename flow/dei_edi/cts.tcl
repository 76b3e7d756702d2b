# dei_edi clock tree, timing repair at both corners, detailed placement

source flow/common/kit.tcl
read_kit_libraries {slow fast} {RM_IHPSG13_1P_1024x64_c2_bm_bist}
read_db $::env(EDI_BUILD)/4_place.odb
read_sdc constraints/dei_edi.sdc
source $kit_dir/setRC.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
unset_case_analysis [get_ports scan_en]

# Clock nets are routed on Metal4 and Metal5, whose resistance is a quarter of the lower layers'. The kit's
# single clock wire estimate assumes the lower layers and made the long leaf wires of the tree 0.3 ns slower.
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set_wire_rc -clock -layer Metal4

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set halo 20.0
set reports $::env(EDI_BUILD)/reports
file mkdir $reports

# The clock gate above a register: walk up the clock net through the tree's buffers.
proc clock_gate_above {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set upper [$driver getInst]
    switch -glob [[$upper getMaster] getName] {
      sg13g2_slgcp* { return $upper }
      sg13g2_buf* { set net [[$upper findITerm A] getNet] }
      default { return "" }
    }
  }
  return ""
}

source flow/dei_edi/clock_report.tcl

# clock gate copies
# Synthesis gives each enable one gate, and the largest drive 1,847 and 1,035 flops over the whole core.
# Below such a gate the tree came out 0.8 ns deeper at one end than at the other, and the gated branches
# could only be balanced by delaying the rest. Each gate is copied down to one copy for every group of at
# most eight flops (halved across the longer side), so that the gates become the tree's last stage and
# every flop sits the same two cells below one balanced tree.
proc split_sinks {sinks limit} {
  if {[llength $sinks] <= $limit} {
    return [list $sinks]
  }
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign [[$sink getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set across [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set up [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$across >= $up ? 0 : 1}]
  set keyed {}
  foreach sink $sinks {
    lappend keyed [list [lindex [[$sink getInst] getLocation] $index] $sink]
  }
  set ordered {}
  set coordinates {}
  foreach entry [lsort -integer -index 0 $keyed] {
    lappend ordered [lindex $entry 1]
    lappend coordinates [lindex $entry 0]
  }
  # A group that spans separate clusters of flops is cut at its widest gap, if that is over 50 um, and
  # otherwise in half.
  set half [expr {[llength $ordered] / 2}]
  set widest 0
  for {set index 1} {$index < [llength $coordinates]} {incr index} {
    set gap [expr {[lindex $coordinates $index] - [lindex $coordinates [expr {$index - 1}]]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $index
    }
  }
  if {$widest > 50 * [[ord::get_db_tech] getDbUnitsPerMicron]} {
    set half $cut
  }
  return [concat [split_sinks [lrange $ordered 0 [expr {$half - 1}]] $limit] \
            [split_sinks [lrange $ordered $half end] $limit]]
}

set gate_limit 8
set gate_copies {}
set gates {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  set groups [split_sinks $sinks $gate_limit]
  if {[llength $groups] == 1} {
    continue
  }
  set copy 0
  foreach group $groups {
    if {$copy == 0} {
      set driver $gate
    } else {
      set driver [odb::dbInst_create $block [$gate getMaster] [$gate getName]_$copy]
      foreach term {CLK GATE SCE} {
        [$driver findITerm $term] connect [[$gate findITerm $term] getNet]
      }
      set net [odb::dbNet_create $block [$gated_net getName]_$copy]
      [$driver findITerm GCLK] connect $net
      foreach sink $group {
        $sink disconnect
        $sink connect $net
      }
    }
    # each gate at the middle of its own group
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      lassign [[$sink getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    $driver setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $driver setPlacementStatus PLACED
    incr copy
  }
  dict incr ::gate_copies [$gate getName] $copy
}
dict for {name copies} $gate_copies {
  puts "$name: $copies copies"
}
detailed_placement

# The copies load each enable with more gate inputs.
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20

# line-store SRAMs
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
  }
}

# The capture registers of each SRAM's read data, and the gate that clocks most of them
set read_gates {}
foreach sram $srams {
  set count {}
  foreach iterm [$sram getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[[$load getMTerm] getName] eq "D"} {
        set gate [clock_gate_above [$load getInst]]
        if {$gate ne ""} {
          dict incr count $gate
        }
      }
    }
  }
  set ranked [lsort -stride 2 -index 1 -integer -decreasing $count]
  if {[llength $ranked] == 0} {
    error "no gated register captures the read data of [$sram getName]"
  }
  lappend read_gates [lindex $ranked 0]
}

# SRAM clock pins
# The tree builder would put the SRAMs on a macro tree and pad it to the registers' latency with delay buffers,
# which clocks them last and takes that time from the read path. They are left out of the tree, and each is
# hung afterwards from the clock of the gate over its capture registers. There it sees the edge ahead of those
# registers, which serves the read path and the SRAM's own hold time.
foreach sram $srams {
  [$sram findITerm A_CLK] disconnect
}

# clock tree
# The tree is built here rather than by the tree builder, whose separate trees for the gates and for the
# ungated flops came out 1.5 ns apart, with up to 13 buffers between the pin and a gate. A trunk of large
# buffers runs from the clk pin through the south-west channel into the square, and from there a tree of
# equal depth splits the leaves by location, each buffer at the middle of the leaves that it serves. Every
# flop is then the same number of cells below the pin. The leaves are the gate copies and, for the ungated
# flops, small buffers that stand in for a gate.
set clock_net [[$block findBTerm clk] getNet]
set leaves {}
set ungated {}
# A spare clock gate drives nothing, so its clock pin is a sink like an ungated flop's.
proc gate_has_sinks {gate} {
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[string match sg13g2_slgcp* [[$inst getMaster] getName]] && [gate_has_sinks $inst]} {
    lappend leaves $iterm
  } elseif {[$iterm isInputSignal]} {
    lappend ungated $iterm
  }
}

proc place_at {inst x y} {
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
}

proc pin_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc centroid {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [pin_centre $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

proc clock_buffer {master name} {
  set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $::block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  return $buffer
}

# leaf buffers
# The gate's weak output made its delay follow its load, from 0.18 to 0.40 ns over one to eight flops. A
# buffer under each gate drives the flops, so that every gate sees the same single input. The ungated flops
# get the same pair, with a small buffer in the gate's place.
proc add_leaf_buffer {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  set buffer [clock_buffer sg13g2_buf_8 clkleaf_[incr ::clock_buffers]]
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect [[$buffer findITerm X] getNet]
  }
  [$buffer findITerm A] connect $net
  place_at $buffer {*}[centroid $sinks]
  return $buffer
}

foreach iterm $leaves {
  set gate [$iterm getInst]
  set buffer [add_leaf_buffer [[$gate findITerm GCLK] getNet]]
  place_at $gate {*}[$buffer getLocation]
}
foreach group [split_sinks $ungated $gate_limit] {
  set buffer [clock_buffer sg13g2_buf_2 clkgate_[incr clock_buffers]]
  foreach iterm $group {
    $iterm disconnect
    $iterm connect [[$buffer findITerm X] getNet]
  }
  set leaf [add_leaf_buffer [[$buffer findITerm X] getNet]]
  place_at $buffer {*}[$leaf getLocation]
  lappend leaves [$buffer findITerm A]
}

# Split into a given number of parts of near-equal count, each cut across the longer side.
proc split_parts {iterms parts} {
  if {$parts <= 1} {
    return [list $iterms]
  }
  set keyed {}
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [pin_centre $iterm] x y
    lappend xs $x
    lappend ys $y
    lappend keyed [list $x $y $iterm]
  }
  set across [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set up [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set ordered [lmap entry [lsort -real -index [expr {$across >= $up ? 0 : 1}] $keyed] {lindex $entry 2}]
  set lower [expr {$parts / 2}]
  set cut [expr {round([llength $ordered] * double($lower) / $parts)}]
  return [concat [split_parts [lrange $ordered 0 [expr {$cut - 1}]] $lower] \
            [split_parts [lrange $ordered $cut end] [expr {$parts - $lower}]]]
}

# One buffer over a set of leaves; returns its input pin. A buffer at level l serves up to 8^(depth - l) leaves.
proc build_level {iterms level depth} {
  set master [lindex {sg13g2_buf_16 sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_8} $level]
  set buffer [clock_buffer $master clktree_${level}_[incr ::clock_buffers]]
  set net [[$buffer findITerm X] getNet]
  place_at $buffer {*}[centroid $iterms]
  if {$level == $depth - 1} {
    foreach iterm $iterms {
      $iterm connect $net
    }
  } else {
    set below [expr {8 ** ($depth - $level - 1)}]
    set parts [expr {max(2, min(8, int(ceil([llength $iterms] / double($below)))))}]
    foreach part [split_parts $iterms $parts] {
      [build_level $part [expr {$level + 1}] $depth] connect $net
    }
  }
  return [$buffer findITerm A]
}

foreach iterm $leaves {
  $iterm disconnect
}
set depth [expr {int(ceil(log([llength $leaves]) / log(8)))}]
set root [build_level $leaves 0 $depth]
puts "clock tree: [llength $leaves] leaves, $depth levels, [llength $ungated] ungated flops"

# trunk
# From the pin it climbs the south-west corner, crosses the channel between the west and south SRAMs into the
# square, and runs to the root. Buffers stand at the bends and at most 450 um apart.
set outlines {}
foreach sram $srams {
  lappend outlines [$sram getBBox]
}
set west [lindex [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $outlines] 0]
set south [lindex [lsort -command {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}} $outlines] 0]
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
set entry_x [expr {[$south xMin] + ($halo + 20.0) * $dbu}]
set entry_y [expr {[$south yMax] + ($halo + 20.0) * $dbu}]
lassign [pin_centre $root] root_x root_y
set bends [list [list $pin_x [expr {[$pin_box yMax] + 10.0 * $dbu}]] [list $pin_x $entry_y] \
             [list $entry_x $entry_y] [list $entry_x $root_y]]
set step [expr {450.0 * $dbu}]
set stops {}
foreach from [lrange $bends 0 end-1] to [lrange $bends 1 end] {
  lappend stops $from
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {int(ceil($length / $step))}]
  for {set index 1} {$index < $count} {incr index} {
    lappend stops [list [expr {$x0 + ($x1 - $x0) * $index / double($count)}] \
                        [expr {$y0 + ($y1 - $y0) * $index / double($count)}]]
  }
}
lappend stops [lindex $bends end]
set feed $root
foreach stop [lreverse $stops] {
  set buffer [clock_buffer sg13g2_buf_16 clktrunk_[incr clock_buffers]]
  $feed connect [[$buffer findITerm X] getNet]
  place_at $buffer {*}$stop
  set feed [$buffer findITerm A]
}
$feed connect $clock_net
puts "clock trunk: [llength $stops] buffers"

# SRAM clock buffers, one at each SRAM's clock pin
foreach sram $srams gate $read_gates {
  set pin [$sram findITerm A_CLK]
  set name [string map {/ _} [$sram getName]]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] clkbuf_$name]
  set net [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  # Where the gate's clock net already drives eight loads, the SRAM hangs one level higher, to keep
  # Liberty's fanout limit.
  set feed [[$gate findITerm CLK] getNet]
  while {[llength [lmap iterm [$feed getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]] >= 8} {
    set feed [[[[$feed getFirstOutput] getInst] findITerm A] getNet]
  }
  [$buffer findITerm A] connect $feed
  [$buffer findITerm X] connect $net
  $pin connect $net
  # just outside the halo, across from the pin
  set box [$pin getBBox]
  set outline [$sram getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set clear [expr {round(($halo + 2.0) * $dbu)}]
  set edges [list [expr {$x - [$outline xMin]}] [list [expr {[$outline xMin] - $clear}] $y] \
               [expr {[$outline xMax] - $x}] [list [expr {[$outline xMax] + $clear}] $y] \
               [expr {$y - [$outline yMin]}] [list $x [expr {[$outline yMin] - $clear}]] \
               [expr {[$outline yMax] - $y}] [list $x [expr {[$outline yMax] + $clear}]]]
  $buffer setLocation {*}[lindex [lsort -integer -stride 2 -index 0 $edges] 1]
  $buffer setPlacementStatus PLACED
  puts "[$sram getName] clocked from [$gate getName]"
}

detailed_placement
set_propagated_clock [all_clocks]
if {[info exists ::env(EDI_CTS_TRIAL)]} {
  estimate_parasitics -placement
  report_register_arrivals
  report_clock_skew -setup -scenes slow
  write_db $::env(EDI_CTS_TRIAL)
  exit
}

# constraints with the built tree
# Port budgets count from the registers' mean clock arrival, which exists only now. The SDC sets scan_en
# again.
set ::clock_tree_built 1
source constraints/dei_edi.sdc
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

report_clock_skew -setup -scenes slow
report_clock_skew -hold -scenes fast
report_register_arrivals
report_checks -path_delay max -scenes slow -format slack_only
report_checks -path_delay min -scenes slow -format slack_only
report_checks -path_delay min -scenes fast -format slack_only
report_tns

# Margins of 20% cover the routed wires, which left two SRAM data inputs at 0.74 ns of slew (limit
# 0.60) and six high-fanout register outputs up to 327 fF (limit 300) when repaired without them.
repair_design -slew_margin 20 -cap_margin 20

# tree cells held in place
# The tree's cells stay where they are while the repair buffers are legalised. Moved by up to 130 um, they
# had added 0.15 ns of skew that the hold repair had not seen.
set tree_cells {}
foreach inst [$block getInsts] {
  set in_tree [string match sg13g2_slgcp* [[$inst getMaster] getName]]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set in_tree 1
    }
  }
  if {($in_tree || [string match clkdelay_* [$inst getName]]) && ![string match spare* [$inst getName]]} {
    $inst setPlacementStatus FIRM
    lappend tree_cells $inst
  }
}
puts "clock tree cells held in place: [llength $tree_cells]"

# timing repair
# The setup margin covers global routing, whose wires put the SRAM enables 0.45 ns later than placement's
# estimate. With none, revision B's first run reached global routing at -0.25 ns, with 0.5 ns at +0.27 ns
# and with 1.0 ns at +0.88 ns, against +1.23 ns on revision A. The hold margin covers the move from estimated to routed
# parasitics. The SRAMs need 0.86 ns of hold at their data inputs at the slow corner, which repair treats
# like any other check.
repair_timing -setup -repair_tns 100 -setup_margin 1.0
repair_timing -hold -hold_margin 0.15
detailed_placement
optimize_mirroring
check_placement
foreach inst $tree_cells {
  $inst setPlacementStatus PLACED
}
estimate_parasitics -placement

set cts_db $::env(EDI_BUILD)/5_cts.odb
# supplies of the cells added since the grid
global_connect
write_db $cts_db

# reports (setup at the slow corner, hold at both)
report_checks -path_delay max -scenes slow -group_path_count 20 -fields {fanout capacitance slew} \
  -digits 3 > $reports/5_cts_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 3 > $reports/5_cts_hold.rpt
report_checks -path_delay min -scenes slow -group_path_count 10 -digits 3 > $reports/5_cts_hold_slow.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_cts_electrical.rpt
report_cts -out_file $reports/5_cts_tree.rpt
report_clock_skew -setup -scenes slow
report_clock_skew -hold -scenes fast
write_clock_latency $reports/clock_latency.txt
foreach sram $srams {
  set pin [get_pins [$sram getName]/A_CLK]
  puts [format "%s clock arrival: slow %.3f, fast %.3f" [$sram getName] [get_property $pin arrival_max_rise] \
    [get_property $pin arrival_min_rise]]
}
report_checks -path_delay max -scenes slow -format slack_only
report_checks -path_delay min -scenes slow -format slack_only
report_checks -path_delay min -scenes fast -format slack_only
report_tns
report_design_area
