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
# sees the functional setup while it mends the shift hold
proc chip_load_modes {stage} {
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
  foreach mode {func shift} {
    foreach corner {slow fast} {
      define_scene ${mode}_$corner -mode $mode -liberty [chip_libraries $corner]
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
