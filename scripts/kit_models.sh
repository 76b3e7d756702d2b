# Kit views that the Verilator benches of the project's scripts read; sourced by them
KIT=$PDK_ROOT/ihp-sg13g2/libs.ref
LIBERTY=$KIT/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SRAM=$KIT/sg13g2_sram/verilog
MODELS=(
  "$KIT/sg13g2_io/verilog/sg13g2_io.v"
  "$SRAM/RM_IHPSG13_1P_1024x64_c2_bm_bist.v"
  "$SRAM/RM_IHPSG13_1P_2048x64_c2_bm_bist.v"
  "$SRAM/RM_IHPSG13_2P_1024x32_c2_bm_bist.v"
  "$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)
