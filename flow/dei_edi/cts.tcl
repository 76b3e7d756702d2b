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

# Clock arrival at the flops' clock pins, late at the slow corner and early at the fast one. Clock gates and
# SRAMs are left out.
proc report_register_arrivals {} {
  set late {}
  set early {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {![string match sg13g2_*df* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    lappend late [get_property $pin arrival_max_rise]
    lappend early [get_property $pin arrival_min_rise]
  }
  foreach corner {slow fast} times [list [lsort -real $late] [lsort -real $early]] {
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts [format "register clock arrival %s: %d pins, %.3f to %.3f ns, mean %.3f, spread %.3f" $corner \
      [llength $times] [lindex $times 0] [lindex $times end] $mean [expr {[lindex $times end] - [lindex $times 0]}]]
  }
}

# clock gate split
# Synthesis gives each enable one gate, and the largest drive 1,847 and 1,035 flops spread over the whole core.
# A tree that size comes out 0.8 ns deeper at one end than at the other. Each gate with more than 200 flops
# is copied, and its flops are shared out by location (halved across the longer side until no group is over
# the limit), so that every gate drives one compact group.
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
  foreach entry [lsort -integer -index 0 $keyed] {
    lappend ordered [lindex $entry 1]
  }
  set half [expr {[llength $ordered] / 2}]
  return [concat [split_sinks [lrange $ordered 0 [expr {$half - 1}]] $limit] \
            [split_sinks [lrange $ordered $half end] $limit]]
}

set gate_limit 200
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
  puts "[$gate getName]: [llength $sinks] flops on $copy gates"
}
detailed_placement

# The copies load each enable with more gate inputs.
estimate_parasitics -placement
repair_design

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
# Liberty's fanout limit of 8 binds the tree too, so leaf clusters hold at most eight sinks. The groups under
# the gates span 100 to 200 um, and at a longer buffer distance their short H-tree levels got no buffers,
# which left a root driving 32 leaves. The trunks' double-spacing rule crowded Metal4 and Metal5 so that global
# routing had not settled after 17 minutes, so the tree gets none.
clock_tree_synthesis -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_16 \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 50 -repair_clock_nets -apply_ndr none

# SRAM clock buffers, one at each SRAM's clock pin
foreach sram $srams gate $read_gates {
  set pin [$sram findITerm A_CLK]
  set name [string map {/ _} [$sram getName]]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] clkbuf_$name]
  set net [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$gate findITerm CLK] getNet]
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

# gates beside their trees
# A gate drives its tree's root buffer alone, but far from it the gate's weak output took up to 0.8 ns at the
# slow corner. Each gate goes next to its root; the buffer that feeds it drives the longer wire instead.
set gates {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
foreach gate $gates {
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      $gate setLocation {*}[[$iterm getInst] getLocation]
    }
  }
}
detailed_placement

# latency balance
# The tree builder pads each gate's branch from its own delay model, and left the groups' mean arrivals 1 ns
# apart at the slow corner. Each group's mean is measured here, and buffers go in front of the gate until it
# is within one buffer of the latest group. Two rounds are enough, since a buffer adds about the same delay
# wherever it stands.
proc group_arrivals {} {
  set arrivals {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {![string match sg13g2_*df* [[$inst getMaster] getName]]} {
      continue
    }
    set gate [clock_gate_above $inst]
    if {$gate ne ""} {
      dict lappend arrivals $gate [get_property $pin arrival_max_rise]
    }
  }
  return [dict map {gate times} $arrivals {expr {[tcl::mathop::+ {*}$times] / [llength $times]}}]
}

set_propagated_clock [all_clocks]
set delay_cell sg13g2_buf_2
set step 0.1
for {set round 1} {$round <= 2} {incr round} {
  estimate_parasitics -placement
  set means [group_arrivals]
  set target [tcl::mathfunc::max {*}[dict values $means]]
  set added 0
  dict for {gate mean} $means {
    set count [expr {int(($target - $mean) / $step + ($round == 1 ? 0.0 : 0.5))}]
    for {set index 0} {$index < $count} {incr index} {
      set number [incr ::delay_buffers]
      set location [lmap value [$gate getLocation] {expr {$value / double($dbu)}}]
      insert_buffer -buffer_cell $delay_cell -load_pins [get_pins [$gate getName]/CLK] -location $location \
        -buffer_name clkdelay_$number -net_name clkdelay_net_$number
      incr added
    }
  }
  puts [format "latency balance, round %d: latest group %.3f ns, %d buffers added" $round $target $added]
}
detailed_placement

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

# The gates now stand by their trees, which lengthens the enable and scan enable nets to them.
repair_design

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
  if {$in_tree || [string match clkdelay_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
    lappend tree_cells $inst
  }
}
puts "clock tree cells held in place: [llength $tree_cells]"

# timing repair
# The hold margin covers the move from estimated to routed parasitics. The SRAMs need 0.86 ns of hold at
# their data inputs at the slow corner, which repair treats like any other check.
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 0.1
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
report_register_arrivals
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
