# Chip session set-up for every stage: views at both corners, a database, the functional constraints
set chip_dir $::env(CHIP_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_masters {RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist}
# From the clock tree on, the partition's views with its internal clock latency
set edi_views [expr {[info exists ::env(CHIP_EDI_VIEWS)] ? $::env(CHIP_EDI_VIEWS) : "build/dei_edi"}]

# Liberty files of one corner
proc chip_libraries {corner} {
  global platform_dir sram_dir sram_masters edi_views
  lassign [dict get {slow {slow_1p08V_125C slow_1p08V_125C slow_1p08V_3p0V_125C}
                     fast {fast_1p32V_m40C fast_1p32V_m55C fast_1p32V_3p6V_m40C}} $corner] stdcell sram io
  set files [list $platform_dir/lib/sg13g2_stdcell_$stdcell.lib $platform_dir/lib/sg13g2_io_$io.lib]
  foreach master $sram_masters {
    lappend files $sram_dir/lib/${master}_$sram.lib
  }
  set edi_lib [glob -nocomplain $edi_views/dei_edi*${corner}*.lib]
  if {[llength $edi_lib] != 1} {
    error "partition view for $corner in $edi_views: found [llength $edi_lib]"
  }
  return [concat $files $edi_lib]
}

proc chip_load {stage {more_sdc {}} {mode_sdc constraints/almere_dei.sdc} {corners {slow fast}}} {
  global chip_dir platform_dir

  define_corners {*}$corners
  foreach corner $corners {
    foreach file [chip_libraries $corner] {
      read_liberty -corner $corner $file
    }
  }
  read_db $chip_dir/$stage.odb
  foreach sdc [concat $mode_sdc $more_sdc] {
    read_sdc $sdc
  }
  source $platform_dir/setRC.tcl
}

# Both modes at both corners, as scenes func_slow, func_fast, shift_slow and shift_fast, so that repair
# sees the functional setup while it mends the shift hold. Given extracted parasitics (a SPEF for each
# corner), each scene reads its corner's.
proc chip_load_modes {stage {spef {}}} {
  global chip_dir platform_dir
  foreach corner {slow fast} {
    foreach file [chip_libraries $corner] {
      read_liberty $file
    }
  }
  read_db $chip_dir/$stage.odb
  foreach {mode files} {func {constraints/almere_dei.sdc constraints/almere_dei_func_scan.sdc}
                        shift {constraints/almere_dei_shift.sdc constraints/almere_dei_shift_scan_en.sdc}} {
    foreach sdc $files {
      read_sdc -mode $mode $sdc
    }
  }
  dict for {corner file} $spef {
    read_spef -name spef_$corner $file
  }
  foreach mode {func shift} {
    foreach corner {slow fast} {
      set parasitics {}
      if {[dict exists $spef $corner]} {
        set parasitics [list -spef spef_$corner]
      }
      define_scene ${mode}_$corner -mode $mode -liberty [chip_libraries $corner] {*}$parasitics
    }
  }
  source $platform_dir/setRC.tcl
  foreach mode {func shift} {
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
}

# Clock tree cells stay where they are while repair buffers are legalised
proc hold_tree_cells {} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    set in_tree [string match sg13g2_slgcp* [[$inst getMaster] getName]]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set in_tree 1
      }
    }
    if {$in_tree || [string match clkdelay_* [$inst getName]]} {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
  puts "clock tree cells held in place: [llength $held]"
  return $held
}

proc release_tree_cells {held} {
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

# Antennas left by the detailed router: the fill is taken out so that diodes find room, and put back
# before the router mends the changed nets
proc mend_antennas {fill_cells drc_report} {
  for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 1
    filler_placement $fill_cells
    global_connect
    detailed_route -output_drc $drc_report -verbose 1
  }
}

# ECO steps on a routed database

# A session on a routed stage with both modes at both corners, timed on the extracted parasitics that
# CHIP_SPEF_SLOW and CHIP_SPEF_FAST name
proc eco_session {stage} {
  chip_load_modes $stage [dict create slow $::env(CHIP_SPEF_SLOW) fast $::env(CHIP_SPEF_FAST)]
  set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_slgcp_1}
  set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5

  # With both corners in one mode the forwarded clock's latency mixes them, so the video outputs are left
  # out of the repair. Their delay cells come from a session at the fast corner alone (vout_window.tcl).
  set_mode func
  set_false_path -to [get_ports {vout_p0[*] vout_p1[*]}]
  report_scenes "before the ECO"
}

# Start of the changes: every cell's place for the later reroute, fill out, the router's incremental
# mode, and the clock tree held
proc eco_start {} {
  global before tree_cells
  set before [placement_snapshot]
  remove_fillers
  global_route -start_incremental
  set tree_cells [hold_tree_cells]
}

# End of the changes, once placement is legal: the nets of changed cells routed again, then the stage's
# database
proc eco_finish {stage {antennas 1}} {
  global before tree_cells chip_dir
  check_placement -verbose
  release_tree_cells $tree_cells
  report_scenes "after the changes (parasitics of the changed nets estimated)"
  set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  route_changed $before $fill_cells $chip_dir/reports/${stage}_drc.rpt $antennas
  check_antennas -report_file $chip_dir/reports/${stage}_antennas.rpt
  write_guides $chip_dir/$stage.guide
  write_db $chip_dir/$stage.odb
}

proc report_scenes {title} {
  foreach scene {func_slow func_fast shift_slow shift_fast} {
    puts "$title, $scene"
    report_checks -path_delay max -scenes $scene -format slack_only
    report_checks -path_delay min -scenes $scene -format slack_only
  }
}

proc iterm_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc move_to {inst xy} {
  $inst setPlacementStatus PLACED
  $inst setLocation {*}$xy
}

# Every cell's place and master, to find later which nets must be routed again
proc placement_snapshot {} {
  set snapshot {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set snapshot [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  return $snapshot
}

# The resizer leaves some hold misses (RSZ-0064), so each endpoint still under 30 ps gets a delay cell at
# its pin, where its setup has a nanosecond to spare.
proc hold_delay_cells {prefix} {
  set short {}
  foreach path [find_timing_paths -path_delay min -group_path_count 100 -slack_max 0.03] {
    lappend short [get_property $path endpoint] [get_property $path slack]
  }
  set added 0
  foreach {endpoint slack} $short {
    set setup [get_property [lindex [find_timing_paths -path_delay max -to $endpoint] 0] slack]
    if {$setup < 1.0 || [get_property $endpoint direction] ne "input"} {
      puts "hold at [get_full_name $endpoint]: $slack ns left, setup slack $setup ns"
      continue
    }
    incr added
    insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins $endpoint -buffer_name ${prefix}_$added \
      -net_name ${prefix}_net_$added
  }
  puts "hold delay cells: $added"
}

# Video outputs: delay cells ahead of the pad drivers whose outputs change first at the fast corner, from
# each output's slack in a session with that corner alone (vout_window.tcl)
proc vout_delay_cells {slack_file margin step prefix} {
  set added 0
  set file [open $slack_file]
  foreach {port slack} [read $file] {
    if {$slack >= $margin} {
      continue
    }
    regexp {^(vout_p[01])\[(\d+)\]$} $port -> bus bit
    set pad [[ord::get_db_block] findInst u_pad_${bus}_$bit/u_cell]
    set drive [[[$pad findITerm c2p] getNet] getFirstOutput]
    set pin [get_pins [[$drive getInst] getName]/A]
    if {[llength $pin] != 1} {
      error "no drive buffer ahead of $port"
    }
    for {set index 0} {$index < int(ceil(($margin - $slack) / $step))} {incr index} {
      incr added
      insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins $pin -buffer_name ${prefix}_$added \
        -net_name ${prefix}_net_$added
    }
  }
  close $file
  puts "video output delay cells: $added"
}

# Nets of new, resized or moved cells are routed again, then fill and, unless told not to, antennas
proc route_changed {before fill_cells drc_report {antennas 1}} {
  set touched 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] &&
        [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr touched
      }
    }
  }
  puts "nets routed again: $touched"
  global_route -end_incremental
  filler_placement $fill_cells
  global_connect
  detailed_route -output_drc $drc_report -verbose 1
  if {$antennas} {
    mend_antennas $fill_cells $drc_report
  }
}
