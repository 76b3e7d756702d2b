# Chip session set-up for every stage: views at both corners, a database, the functional constraints
set chip_dir $::env(CHIP_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_masters {RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist}

proc chip_load {stage {more_sdc {}}} {
  global chip_dir platform_dir sram_dir sram_masters

  define_corners slow fast
  foreach {corner sram io} {slow slow_1p08V_125C slow_1p08V_3p0V_125C fast fast_1p32V_m55C fast_1p32V_3p6V_m40C} {
    set stdcell [expr {$corner eq "slow" ? "slow_1p08V_125C" : "fast_1p32V_m40C"}]
    read_liberty -corner $corner $platform_dir/lib/sg13g2_stdcell_$stdcell.lib
    read_liberty -corner $corner $platform_dir/lib/sg13g2_io_$io.lib
    foreach master $sram_masters {
      read_liberty -corner $corner $sram_dir/lib/${master}_$sram.lib
    }
    foreach lib [glob -nocomplain build/dei_edi/dei_edi*${corner}*.lib] {
      read_liberty -corner $corner $lib
    }
  }

  read_db $chip_dir/$stage.odb
  foreach sdc [concat constraints/almere_dei.sdc $more_sdc] {
    read_sdc $sdc
  }
  source $platform_dir/setRC.tcl
}
