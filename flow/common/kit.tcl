# Usage: source flow/common/kit.tcl; read_kit_libraries {slow fast} {SRAM macro names}; source $kit_dir/setRC.tcl

set kit_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

# SRAM views come from the PDK, because the ORFS platform's copies give the data outputs a zero
# capacitance limit, which stops repair_design.

# Liberty suffixes of the standard cells and the SRAMs at each corner
set kit_corner_libs {
  slow {slow_1p08V_125C slow_1p08V_125C}
  typ {typ_1p20V_25C typ_1p20V_25C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}

proc read_kit_libraries {corners macros} {
  define_corners {*}$corners
  foreach corner $corners {
    lassign [dict get $::kit_corner_libs $corner] cells memories
    read_liberty -corner $corner $::kit_dir/lib/sg13g2_stdcell_$cells.lib
    foreach macro $macros {
      read_liberty -corner $corner $::kit_sram_dir/${macro}_$memories.lib
    }
  }
}
