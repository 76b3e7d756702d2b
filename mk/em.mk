# DC electromigration check of the supply grid at each level, on OpenROAD's static grid analysis

EM_DIR ?= build/em
EM_ECO_DIR ?= build/em_eco
EM_THREADS ?= $(THREADS)
EM_SIGNOFF ?= build/signoff
EM_EDI_ODB ?= $(EDI_BUILD)/6_final.odb
EM_CHIP_ODB ?= $(CHIP_DIR)/6_final.odb
EM_ECO_ODB ?= $(ECO_DIR)/6_final.odb
EM_EDI_VIEWS ?= $(EDI_BUILD)
EM_TECH_LEF ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
EM_SRAM_LIBS ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
EM_NETS ?= VDD VSS
EM_FEED_PADS ?= sg13g2_IOPadVdd sg13g2_IOPadVss
EM_EDI_SDC ?= constraints/dei_edi.sdc
EM_CHIP_SDC ?= constraints/almere_dei.sdc constraints/almere_dei_func_scan.sdc

EM_ENV = FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT) EM_TECH_LEF=$(EM_TECH_LEF) EM_SRAM_LIBS=$(EM_SRAM_LIBS) \
  EM_NETS="$(EM_NETS)"
EM_EDI_ENV = EM_FEED=pins EM_SDC="$(EM_EDI_SDC)"
EM_CHIP_ENV = EM_FEED=pads EM_FEED_PADS="$(EM_FEED_PADS)" EM_SDC="$(EM_CHIP_SDC)" EM_PARTITION=dei_edi \
  EM_PARTITION_LIBS=$(EM_EDI_VIEWS)

# One level: name, database, folder and the level's own settings. The grid step's log keeps the figures that
# the judging step reads; either step failing fails the level.
define em_level
rm -rf $(3)/$(1) $(3)/$(1).log; mkdir -p $(3)/$(1); \
EM_LEVEL=$(1) EM_ODB=$(2) EM_OUT=$(3)/$(1) EM_PARASITICS=$(EM_SIGNOFF)/$(1)/parasitics \
  EM_ACTIVITY=$(EM_SIGNOFF)/$(1)/activity/activity.tcl $(4) $(EM_ENV) \
  openroad -no_init -exit -threads $(EM_THREADS) scripts/em_check.tcl > $(3)/$(1).log 2>&1; \
status=$$?; \
grep -E '^EM (activity|power|corner|partition|net|feed|netlist|time)' $(3)/$(1).log; \
if [ $$status -ne 0 ]; then \
  grep '^EM ERROR' $(3)/$(1).log || { echo "EM $(1) grid analysis did not finish:"; tail -5 $(3)/$(1).log; }; \
else \
  python3 scripts/em_check.py $(3)/$(1) --level $(1) --nets $(EM_NETS) --tech-lef $(EM_TECH_LEF) \
    --log $(3)/$(1).log; \
  status=$$?; \
fi; \
[ $$status -eq 0 ] || failed=1
endef

.PHONY: em eco-em

# the partition first, since the chip takes the partition's own power; the late change in a folder of its own
em:
	@failed=0; \
	$(call em_level,dei_edi,$(EM_EDI_ODB),$(EM_DIR),$(EM_EDI_ENV)); \
	$(call em_level,almere_dei,$(EM_CHIP_ODB),$(EM_DIR),$(EM_CHIP_ENV) \
	  EM_PARTITION_POWER=$(EM_DIR)/dei_edi/power.tsv); \
	exit $$failed

eco-em:
	@failed=0; \
	$(call em_level,dei_edi,$(EM_EDI_ODB),$(EM_ECO_DIR),$(EM_EDI_ENV)); \
	$(call em_level,almere_dei_eco,$(EM_ECO_ODB),$(EM_ECO_DIR),$(EM_CHIP_ENV) \
	  EM_PARTITION_POWER=$(EM_ECO_DIR)/dei_edi/power.tsv); \
	exit $$failed
