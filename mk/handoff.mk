# Hand-off views of the routed chip and its partition, and the chip's pinout

HANDOFF_CHIP_DIR ?= $(CHIP_DIR)
HANDOFF_ECO_DIR ?= $(ECO_DIR)
HANDOFF_EDI_DIR ?= $(EDI_BUILD)
HANDOFF_OUT ?= build/handoff
HANDOFF_DIR ?= $(HANDOFF_OUT)/$(notdir $(HANDOFF_CHIP_DIR))
HANDOFF_EDI_OUT = $(HANDOFF_OUT)/dei_edi
HANDOFF_LOGS = $(HANDOFF_OUT)/logs
HANDOFF_THREADS ?= $(THREADS)
HANDOFF_OPENROAD = QT_QPA_PLATFORM=offscreen openroad -no_init -exit -threads $(HANDOFF_THREADS)

# The routed databases are checked here, never made: a hand-off must not start a flow stage again
# because a script changed after the database was built.
handoff_inputs = for file in $(1); do test -s $$file || { echo "handoff: $$file is missing or empty"; exit 1; }; done
handoff_level_inputs = $(call handoff_inputs,$(addprefix $(1)/,6_final.odb 6_final.gds 6_final.v))
handoff_run = $(2) > $(HANDOFF_LOGS)/$(1).log 2>&1 || { tail -30 $(HANDOFF_LOGS)/$(1).log; echo "handoff: $(1) failed"; exit 1; }

# Each corner's SPEF comes from an extraction of its own, with sign-off's scaling for the corner (extract.tcl),
# and that corner's model is timed on it.
handoff_extract = $(call handoff_run,$(1)_spef_$$corner,HANDOFF_CORNER=$$corner HANDOFF_ODB=$(2) \
  HANDOFF_SPEF=$(3) $(HANDOFF_OPENROAD) flow/handoff/extract.tcl)

.PHONY: handoff handoff-edi handoff-chip handoff-eco handoff-compare handoff-correlation pinout

handoff: handoff-chip

handoff-eco:
	@$(call handoff_level_inputs,$(HANDOFF_ECO_DIR))
	$(MAKE) --no-print-directory handoff-chip HANDOFF_CHIP_DIR=$(HANDOFF_ECO_DIR)

# Partition
handoff-edi:
	@$(call handoff_level_inputs,$(HANDOFF_EDI_DIR))
	rm -rf $(HANDOFF_EDI_OUT)
	mkdir -p $(HANDOFF_EDI_OUT) $(HANDOFF_LOGS)
	cp $(HANDOFF_EDI_DIR)/6_final.gds $(HANDOFF_EDI_OUT)/dei_edi.gds
	$(call handoff_run,dei_edi_gds,klayout -b -r flow/handoff/gds_check.py -rd gds=$(HANDOFF_EDI_OUT)/dei_edi.gds -rd top=dei_edi)
	cp $(HANDOFF_EDI_DIR)/6_final.v $(HANDOFF_EDI_OUT)/dei_edi.v
	$(call handoff_run,dei_edi_lef,HANDOFF_ODB=$(HANDOFF_EDI_DIR)/6_final.odb HANDOFF_LEF=$(HANDOFF_EDI_OUT)/dei_edi.lef \
	  $(HANDOFF_OPENROAD) flow/handoff/abstract.tcl)
	for corner in slow typ fast; do \
	  $(call handoff_extract,dei_edi,$(HANDOFF_EDI_DIR)/6_final.odb,$(HANDOFF_EDI_OUT)/dei_edi_$$corner.spef); \
	  $(call handoff_run,dei_edi_$$corner,HANDOFF_CORNER=$$corner HANDOFF_EDI_DIR=$(HANDOFF_EDI_DIR) \
	    HANDOFF_SPEF=$(HANDOFF_EDI_OUT)/dei_edi_$$corner.spef HANDOFF_LIB=$(HANDOFF_EDI_OUT)/dei_edi_$$corner.lib \
	    $(HANDOFF_OPENROAD) flow/handoff/edi_model.tcl); \
	done
	for mode in func shift; do \
	  $(call handoff_run,dei_edi_$$mode,HANDOFF_MODE=$$mode HANDOFF_EDI_DIR=$(HANDOFF_EDI_DIR) \
	    HANDOFF_SPEF_SLOW=$(HANDOFF_EDI_OUT)/dei_edi_slow.spef HANDOFF_SPEF_FAST=$(HANDOFF_EDI_OUT)/dei_edi_fast.spef \
	    HANDOFF_SDC=$(HANDOFF_EDI_OUT)/dei_edi_$$mode.sdc $(HANDOFF_OPENROAD) flow/handoff/edi_sdc.tcl); \
	done
	ls -l $(HANDOFF_EDI_OUT)

# Chip, timed with the partition's hand-off models
HANDOFF_CHIP_ENV = CHIP_DIR=$(HANDOFF_CHIP_DIR) CHIP_EDI_VIEWS=$(HANDOFF_EDI_OUT)

handoff-chip: handoff-edi
	@$(call handoff_level_inputs,$(HANDOFF_CHIP_DIR))
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR) $(HANDOFF_LOGS)
	cp $(HANDOFF_CHIP_DIR)/6_final.gds $(HANDOFF_DIR)/almere_dei.gds
	$(call handoff_run,$(notdir $(HANDOFF_DIR))_gds,klayout -b -r flow/handoff/gds_check.py \
	  -rd gds=$(HANDOFF_DIR)/almere_dei.gds -rd top=almere_dei -rd chip=1)
	cp $(HANDOFF_CHIP_DIR)/6_final.v $(HANDOFF_DIR)/almere_dei.v
	$(call handoff_run,$(notdir $(HANDOFF_DIR))_lef,HANDOFF_ODB=$(HANDOFF_CHIP_DIR)/6_final.odb \
	  HANDOFF_LEF=$(HANDOFF_DIR)/almere_dei.lef $(HANDOFF_OPENROAD) flow/handoff/abstract.tcl)
	for corner in slow fast; do \
	  $(call handoff_extract,$(notdir $(HANDOFF_DIR)),$(HANDOFF_CHIP_DIR)/6_final.odb,$(HANDOFF_DIR)/almere_dei_$$corner.spef); \
	  $(call handoff_run,$(notdir $(HANDOFF_DIR))_$$corner,HANDOFF_CORNER=$$corner HANDOFF_SPEF=$(HANDOFF_DIR)/almere_dei_$$corner.spef \
	    HANDOFF_LIB=$(HANDOFF_DIR)/almere_dei_$$corner.lib $(HANDOFF_CHIP_ENV) $(HANDOFF_OPENROAD) flow/handoff/chip_model.tcl); \
	done
	for mode in func shift; do \
	  $(call handoff_run,$(notdir $(HANDOFF_DIR))_$$mode,HANDOFF_MODE=$$mode HANDOFF_SDC=$(HANDOFF_DIR)/almere_dei_$$mode.sdc \
	    $(HANDOFF_CHIP_ENV) $(HANDOFF_OPENROAD) flow/handoff/chip_sdc.tcl); \
	done
	ls -l $(HANDOFF_DIR)

# Each corner's SPEF against sign-off's parasitics, and the chip models' slack at the ports against sign-off's
# flat timing, from a sign-off run's folder at each level
HANDOFF_SIGNOFF ?= build/signoff
HANDOFF_COMPARE_LEVELS ?= dei_edi almere_dei almere_dei_eco

handoff-compare:
	python3 scripts/handoff_compare.py --handoff $(HANDOFF_OUT) --signoff $(HANDOFF_SIGNOFF) $(HANDOFF_COMPARE_LEVELS)

# Each chip model's worst slack on the inputs, the video outputs and SPI against sign-off's, within each
# group's tolerance
handoff-correlation:
	python3 scripts/model_correlation.py --handoff $(HANDOFF_OUT) --signoff $(HANDOFF_SIGNOFF) \
	  $(filter-out dei_edi,$(HANDOFF_COMPARE_LEVELS))

# Pinout table of the routed chip, committed with this rule and its script as the generator
PINOUT_ODB ?= $(HANDOFF_CHIP_DIR)/6_final.odb

pinout:
	@$(call handoff_inputs,$(PINOUT_ODB))
	openroad -python -exit scripts/pinout.py $(PINOUT_ODB) doc/pinout.rst
