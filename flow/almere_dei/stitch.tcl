# Chip scan chains, stitched by placed location and sourced by place.tcl. Chain i runs from pa_d[i]
# through the partition's scan_in[i] to scan_out[i] and on to vout_p0[i]. execute_dft_plan neither
# passes through the partition nor adds lockup latches, so the chains are built here.
set chain_count 8
set db [ord::get_db]
set lockup_master [$db findMaster sg13g2_dllrq_1]
set tiehi_master [$db findMaster sg13g2_tiehi]
set select_master [$db findMaster sg13g2_and2_1]
set output_master [$db findMaster sg13g2_a21o_1]
set scan_in_select_master [$db findMaster sg13g2_mux2_2]

proc pad_net {name pin} {
  return [[[ord::get_db_block] findInst u_pad_$name/u_cell] findITerm $pin]
}

proc pin_xy {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc place_at_xy {inst xy} {
  $inst setLocation {*}$xy
  $inst setPlacementStatus PLACED
}

# Join an input pin to a net, removing the tie cell that held it
proc reconnect {iterm net} {
  set old [$iterm getNet]
  $iterm disconnect
  if {$old ne "NULL"} {
    foreach driver [$old getITerms] {
      if {[string match sg13g2_tie* [[[$driver getInst] getMaster] getName]] && [llength [$old getITerms]] == 2} {
        odb::dbInst_destroy [$driver getInst]
      }
    }
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
  $iterm connect $net
}

# The clock tree a register hangs on (core, vin or sclk) and the edge it takes, found by
# walking back from its clock pin through clock gates, buffers and inverters
proc clock_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  set edge rise
  while {1} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver $iterm
      }
    }
    if {$driver eq {}} {
      error "clock of [$inst getName]: net [$net getName] has no driver"
    }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    switch -glob -- "[$source getName] $master" {
      "u_pad_core_clk/* *" { return [list core $edge] }
      "u_vin_clk_mux/* *" { return [list vin $edge] }
      "u_sclk_mux/* *" { return [list sclk $edge] }
      "* sg13g2_slgcp_*" { set net [[$source findITerm CLK] getNet] }
      "* sg13g2_buf_*" { set net [[$source findITerm A] getNet] }
      "* sg13g2_inv_*" {
        set net [[$source findITerm A] getNet]
        set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
      }
      default { error "clock of [$inst getName]: unexpected driver [$source getName] ($master)" }
    }
  }
}

# Scan flops and clock gates
set flops {}
set gates {}
foreach inst [$block getInsts] {
  switch -glob [[$inst getMaster] getName] {
    sg13g2_sdf* { lappend flops $inst }
    sg13g2_slgcp* { lappend gates $inst }
  }
}

# Scan enable to every flop and every clock gate, so that shifting reaches gated banks
set scan_enable [[pad_net scan_en p2c] getNet]
foreach inst [concat $flops $gates] {
  reconnect [$inst findITerm SCE] $scan_enable
}

# Units of the order: a synchroniser's first stage travels with the second stage it feeds,
# so its output reaches that flop and nothing else.
set second {}
foreach inst $flops {
  if {[string match */meta* [$inst getName]]} {
    set loads {}
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] != 1} {
      error "synchroniser stage [$inst getName] drives [llength $loads] pins"
    }
    dict set second [$inst getName] [lindex $loads 0]
  }
}
set paired [lmap stage [dict values $second] {$stage getName}]

# Groups by clock tree and edge; the video registers split into the input group by port A and B
# and the output group, on either side of the core's diagonal
set core_size [ord::dbu_to_microns [[$block getCoreArea] dx]]
set groups {}
foreach inst $flops {
  if {[$inst getName] in $paired} {
    continue
  }
  lassign [clock_of $inst] tree edge
  set unit [list $inst]
  if {[dict exists $second [$inst getName]]} {
    lappend unit [dict get $second [$inst getName]]
  }
  if {$tree eq "vin"} {
    lassign [$inst getLocation] x y
    set core [$block getCoreArea]
    set tree [expr {[ord::dbu_to_microns [expr {$x - [$core xMin] + $y - [$core yMin]}]] < $core_size ? "vin_in" : "vin_out"}]
  }
  dict lappend groups "$tree $edge" $unit
}
dict for {key units} $groups {
  puts "scan group $key: [llength $units] units"
}

# Split a group into as many slices as chains, by angle around its centroid, so that each slice
# is one compact wedge; then order each slice by nearest neighbour.
proc slices {units count} {
  set sx 0
  set sy 0
  foreach unit $units {
    lassign [[lindex $unit 0] getLocation] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set n [llength $units]
  if {$n == 0} {
    return [lrepeat $count {}]
  }
  set cx [expr {$sx / double($n)}]
  set cy [expr {$sy / double($n)}]
  set keyed {}
  foreach unit $units {
    lassign [[lindex $unit 0] getLocation] x y
    lappend keyed [list [expr {atan2($y - $cy, $x - $cx)}] [[lindex $unit 0] getName] $unit]
  }
  set sorted [lmap entry [lsort -real -index 0 [lsort -index 1 $keyed]] {lindex $entry 2}]
  set result {}
  for {set i 0} {$i < $count} {incr i} {
    lappend result [lrange $sorted [expr {$i * $n / $count}] [expr {($i + 1) * $n / $count - 1}]]
  }
  return $result
}

proc nearest_order {units start} {
  set order {}
  lassign $start px py
  while {[llength $units]} {
    set best 0
    set best_distance Inf
    set index 0
    foreach unit $units {
      lassign [[lindex $unit 0] getLocation] x y
      set distance [expr {abs($x - $px) + abs($y - $py)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set unit [lindex $units $best]
    set units [lreplace $units $best $best]
    lappend order $unit
    lassign [[lindex $unit end] getLocation] px py
  }
  return $order
}

foreach key {"vin_in rise" "core rise" "sclk rise" "sclk fall" "vin_out rise"} {
  if {![dict exists $groups $key]} {
    dict set groups $key {}
  }
}
foreach key [dict keys $groups] {
  if {$key ni {"vin_in rise" "core rise" "sclk rise" "sclk fall" "vin_out rise"}} {
    error "scan group $key has no place in the chains"
  }
}
set vin_in [slices [dict get $groups "vin_in rise"] $chain_count]
set core [slices [dict get $groups "core rise"] $chain_count]
set sclk_rise [slices [dict get $groups "sclk rise"] $chain_count]
set sclk_fall [slices [dict get $groups "sclk fall"] $chain_count]
set vin_out [slices [dict get $groups "vin_out rise"] $chain_count]

set edi [$block findInst u_edi]
set edi_clock [[$edi findITerm clk] getNet]
set select {}
set lockups 0

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in [$edi findITerm "scan_in\[$chain\]"]
  set scan_out [$edi findITerm "scan_out\[$chain\]"]
  lassign [pin_xy $scan_in] in_x in_y
  lassign [pin_xy $scan_out] out_x out_y
  set pad_in [pad_net pa_d_$chain p2c]

  # Core registers go ahead of the partition where nearer its scan input, else after its scan output
  set before {}
  set after {}
  foreach unit [lindex $core $chain] {
    lassign [[lindex $unit 0] getLocation] x y
    if {abs($x - $in_x) + abs($y - $in_y) < abs($x - $out_x) + abs($y - $out_y)} {
      lappend before $unit
    } else {
      lappend after $unit
    }
  }

  # The chain as a list of {instance tree edge} steps
  set steps {}
  set position [pin_xy $pad_in]
  foreach {part tree edge} [list [lindex $vin_in $chain] vin rise $before core rise] {
    foreach unit [nearest_order $part $position] {
      foreach inst $unit {
        lappend steps [list $inst $tree $edge]
      }
      set position [[lindex $unit end] getLocation]
    }
  }
  lappend steps [list edi core rise]
  set position [list $out_x $out_y]
  foreach {part tree edge} [list $after core rise [lindex $sclk_rise $chain] sclk rise \
                                 [lindex $sclk_fall $chain] sclk fall] {
    foreach unit [nearest_order $part $position] {
      foreach inst $unit {
        lappend steps [list $inst $tree $edge]
      }
      set position [[lindex $unit end] getLocation]
    }
  }
  # The output group is ordered back from the chain's output pad, so the chain ends beside it
  set pad_out [pad_net vout_p0_$chain c2p]
  foreach unit [lreverse [nearest_order [lindex $vin_out $chain] [pin_xy $pad_out]]] {
    foreach inst $unit {
      lappend steps [list $inst vin rise]
    }
  }
  if {[string match */meta* [[lindex $steps end 0] getName]]} {
    error "scan chain $chain ends on a synchroniser's first stage"
  }

  # Stitch. A lockup latch, open while the launching clock is low, follows a rising-edge
  # register wherever the next one hangs on another tree or takes the falling edge.
  set net [$pad_in getNet]
  set previous {}
  set length 0
  foreach step $steps {
    lassign $step inst tree edge
    if {$previous ne {}} {
      lassign $previous previous_inst previous_tree previous_edge
      if {$previous_edge eq "rise" && ($tree ne $previous_tree || $edge eq "fall")} {
        set name "u_scan_lockup_${chain}_$lockups"
        set latch [odb::dbInst_create $block $lockup_master $name]
        set tie [odb::dbInst_create $block $tiehi_master "${name}_tie"]
        set anchor [expr {$previous_inst eq "edi" ? [pin_xy $scan_out] : [$previous_inst getLocation]}]
        place_at_xy $latch $anchor
        place_at_xy $tie $anchor
        set high [odb::dbNet_create $block "${name}_high"]
        [$tie findITerm L_HI] connect $high
        [$latch findITerm RESET_B] connect $high
        set clock [expr {$previous_inst eq "edi" ? $edi_clock : [[$previous_inst findITerm CLK] getNet]}]
        [$latch findITerm GATE_N] connect $clock
        [$latch findITerm D] connect $net
        set net [odb::dbNet_create $block "${name}_q"]
        [$latch findITerm Q] connect $net
        incr lockups
      }
    }
    if {$inst eq "edi"} {
      # The RTL gives the partition's scan input port A's pad. A multiplexer on scan_en passes the chain
      # in shift and the pad otherwise, as the RTL does; its select joins the scan enable's tree, which
      # placement's repair buffers.
      set mux [odb::dbInst_create $block $scan_in_select_master u_scan_in_select_$chain]
      place_at_xy $mux [pin_xy $scan_in]
      set select_net [odb::dbNet_create $block scan_in_select_$chain]
      [$mux findITerm A0] connect [$pad_in getNet]
      [$mux findITerm A1] connect $net
      [$mux findITerm S] connect $scan_enable
      [$mux findITerm X] connect $select_net
      reconnect $scan_in $select_net
      set net [$scan_out getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_edi_out_$chain"]
        $scan_out connect $net
      }
    } else {
      reconnect [$inst findITerm SCD] $net
      # a spare flop's output is open until the chain takes it
      set net [[$inst findITerm Q] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_stitch_[$inst getName]"]
        [$inst findITerm Q] connect $net
      }
      incr length
    }
    set previous $step
  }

  # In test mode with scan_en, the chain drives vout_p0[i]; the functional value is already
  # forced low there, so an AND-OR gate ahead of the pad adds the chain.
  if {$select eq {}} {
    set select_gate [odb::dbInst_create $block $select_master u_scan_out_select]
    place_at_xy $select_gate [pin_xy [pad_net vout_p0_0 c2p]]
    set select [odb::dbNet_create $block scan_out_select]
    [$select_gate findITerm A] connect [[pad_net test_mode p2c] getNet]
    [$select_gate findITerm B] connect $scan_enable
    [$select_gate findITerm X] connect $select
  }
  set functional [$pad_out getNet]
  set gate [odb::dbInst_create $block $output_master u_scan_out_$chain]
  place_at_xy $gate [pin_xy $pad_out]
  $pad_out disconnect
  [$gate findITerm A1] connect $net
  [$gate findITerm A2] connect $select
  [$gate findITerm B1] connect $functional
  set to_pad [odb::dbNet_create $block "scan_out_pad_$chain"]
  [$gate findITerm X] connect $to_pad
  $pad_out connect $to_pad

  puts [format "scan chain %d: %d chip flops, %s to %s" $chain $length \
    [[lindex $steps 0 0] getName] [[lindex $steps end 0] getName]]
}
puts "scan: [llength $flops] flops, [llength $gates] clock gates, $lockups lockup latches"
