# ORFS synthesis of the dei_edi partition (the later stages are flow/dei_edi/*.tcl)
export DESIGN_NAME = dei_edi
export PLATFORM = ihp-sg13g2

export VERILOG_FILES = $(EDI_VERILOG)
export SDC_FILE = $(EDI_ROOT)/constraints/dei_edi.sdc
export SYNTH_HDL_FRONTEND = slang

# line-store SRAMs (Liberty from the PDK, whose output capacitance limits are readable)
SRAM_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/RM_IHPSG13_1P_1024x64_c2_bm_bist.gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_LIB)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_LIB)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_LIB)_typ_1p20V_25C.lib

# Map against the slow corner, where setup is signed off.
export LIB_FILES = $(SLOW_LIB_FILES)
export ABC_CLOCK_PERIOD_IN_PS = 11428

# ABC's area script gives the faster logic on this kit.
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1

export SYNTH_SCRIPT = $(EDI_ROOT)/flow/common/synth.tcl
export SYNTH_CLOCK_GATE = sg13g2_slgcp_1 GATE:CLK:GCLK SCE
export SYNTH_CLOCK_GATE_MIN_FLOPS = 2
