# Chip top synthesis (ORFS); the later stages are the scripts beside this file.
ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BUILD ?= $(ROOT)/build

export DESIGN_NAME = almere_dei
export DESIGN_NICKNAME = almere_dei
export PLATFORM = ihp-sg13g2

# RTL of the chip level only: the partition comes in as its abstract
CHIP_RTL ?= $(sort $(wildcard $(ROOT)/rtl/*.sv))
export VERILOG_FILES = $(CHIP_RTL)
export SDC_FILE = $(ROOT)/constraints/almere_dei.sdc
export ABC_CLOCK_PERIOD_IN_PS = 11428

# Partition views: its own abstract once written, else the floorplanning footprint
EDI_DIR ?= $(BUILD)/dei_edi
EDI_LEF ?= $(firstword $(wildcard $(EDI_DIR)/dei_edi.lef) $(BUILD)/almere_dei/footprint/dei_edi.lef)
ifeq ($(EDI_LEF),$(EDI_DIR)/dei_edi.lef)
  EDI_SLOW_LIB = $(wildcard $(EDI_DIR)/dei_edi*slow*.lib)
  EDI_FAST_LIB = $(wildcard $(EDI_DIR)/dei_edi*fast*.lib)
  EDI_TYP_LIB = $(wildcard $(EDI_DIR)/dei_edi*typ*.lib)
endif
ifeq ($(EDI_TYP_LIB),)
  # Until the partition has its Liberty it is a black box with the ports of the footprint's stub
  EDI_STUB ?= $(BUILD)/almere_dei/footprint/dei_edi_stub.v
  export SYNTH_BLACKBOXES = dei_edi
  export VERILOG_FILES += $(EDI_STUB)
endif

# Chip SRAMs and pads
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef) $(EDI_LEF) \
  $(PLATFORM_DIR)/lef/sg13g2_io.lef $(PLATFORM_DIR)/lef/bondpad_70x70.lef
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib) $(EDI_SLOW_LIB) \
  $(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib) $(EDI_FAST_LIB) \
  $(PLATFORM_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
export ADDITIONAL_TYP_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib) $(EDI_TYP_LIB) \
  $(PLATFORM_DIR)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
export ADDITIONAL_LIBS = $(ADDITIONAL_TYP_LIBS)
export CORNERS = slow fast

# Synthesis at the slow corner, with module names kept in cell names for the later stages
export SYNTH_HDL_FRONTEND = slang
export LIB_FILES = $(SLOW_LIB_FILES)
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_AREA = 1

# Clock gates for every register bank with an enable; scan joins their test pins to scan_en
export SYNTH_SCRIPT = $(ROOT)/flow/common/synth.tcl
export SYNTH_CLOCK_GATE = sg13g2_slgcp_1 GATE:CLK:GCLK SCE
export SYNTH_CLOCK_GATE_MIN_FLOPS = 2

# Keeps ABC from using input pads as buffers
export DONT_USE_CELLS += sg13g2_IOPad*
