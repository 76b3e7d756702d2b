# Hand-off views of the routed chip and its partition, and the chip's pinout

HANDOFF_CHIP_DIR ?= build/almere_dei
HANDOFF_ECO_DIR ?= build/almere_dei_eco
HANDOFF_EDI_DIR ?= build/dei_edi
HANDOFF_DIR ?= build/handoff/$(notdir $(HANDOFF_CHIP_DIR))
HANDOFF_EDI_OUT = build/handoff/dei_edi
HANDOFF_LOGS = build/handoff/logs
HANDOFF_THREADS ?= $(THREADS)
HANDOFF_OPENROAD = QT_QPA_PLATFORM=offscreen openroad -no_init -exit -threads $(HANDOFF_THREADS)

# The routed databases are checked here, never made: a hand-off must not start a flow stage again
# because a script changed after the database was built.
handoff_inputs = for file in $(1); do test -s $$file || { echo "handoff: $$file is missing or empty"; exit 1; }; done
handoff_chip_inputs = $(call handoff_inputs,$(addprefix $(1)/,6_final.odb 6_final.gds 6_final.v 6_final.spef))
handoff_run = $(2) > $(HANDOFF_LOGS)/$(1).log 2>&1 || { tail -30 $(HANDOFF_LOGS)/$(1).log; echo "handoff: $(1) failed"; exit 1; }

.PHONY: handoff handoff-edi handoff-chip handoff-eco pinout

handoff: handoff-chip

handoff-eco:
	@$(call handoff_chip_inputs,$(HANDOFF_ECO_DIR))
	$(MAKE) --no-print-directory handoff-chip HANDOFF_CHIP_DIR=$(HANDOFF_ECO_DIR)

# Partition
handoff-edi:
	@$(call handoff_inputs,$(addprefix $(HANDOFF_EDI_DIR)/,6_final.odb 6_final.gds 6_final.v 6_final.spef))
	rm -rf $(HANDOFF_EDI_OUT)
	mkdir -p $(HANDOFF_EDI_OUT) $(HANDOFF_LOGS)
	cp $(HANDOFF_EDI_DIR)/6_final.gds $(HANDOFF_EDI_OUT)/dei_edi.gds
	$(call handoff_run,dei_edi_gds,klayout -b -r flow/handoff/gds_check.py -rd gds=$(HANDOFF_EDI_OUT)/dei_edi.gds -rd top=dei_edi)
	cp $(HANDOFF_EDI_DIR)/6_final.v $(HANDOFF_EDI_OUT)/dei_edi.v
	cp $(HANDOFF_EDI_DIR)/6_final.spef $(HANDOFF_EDI_OUT)/dei_edi.spef
	$(call handoff_run,dei_edi_lef,HANDOFF_ODB=$(HANDOFF_EDI_DIR)/6_final.odb HANDOFF_LEF=$(HANDOFF_EDI_OUT)/dei_edi.lef \
	  $(HANDOFF_OPENROAD) flow/handoff/abstract.tcl)
	for corner in slow typ fast; do \
	  $(call handoff_run,dei_edi_$$corner,HANDOFF_CORNER=$$corner HANDOFF_EDI_DIR=$(HANDOFF_EDI_DIR) \
	    HANDOFF_LIB=$(HANDOFF_EDI_OUT)/dei_edi_$$corner.lib $(HANDOFF_OPENROAD) flow/handoff/edi_model.tcl); \
	done
	for mode in func shift; do \
	  $(call handoff_run,dei_edi_$$mode,HANDOFF_MODE=$$mode HANDOFF_EDI_DIR=$(HANDOFF_EDI_DIR) \
	    HANDOFF_SDC=$(HANDOFF_EDI_OUT)/dei_edi_$$mode.sdc $(HANDOFF_OPENROAD) flow/handoff/edi_sdc.tcl); \
	done
	ls -l $(HANDOFF_EDI_OUT)

# Chip, timed with the partition's hand-off models. The kit's extraction rules hold one process corner,
# so the slow and the fast SPEF are the same extraction under the two corners' names.
HANDOFF_CHIP_ENV = CHIP_DIR=$(HANDOFF_CHIP_DIR) CHIP_EDI_VIEWS=$(HANDOFF_EDI_OUT)

handoff-chip: handoff-edi
	@$(call handoff_chip_inputs,$(HANDOFF_CHIP_DIR))
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR) $(HANDOFF_LOGS)
	cp $(HANDOFF_CHIP_DIR)/6_final.gds $(HANDOFF_DIR)/almere_dei.gds
	$(call handoff_run,$(notdir $(HANDOFF_DIR))_gds,klayout -b -r flow/handoff/gds_check.py \
	  -rd gds=$(HANDOFF_DIR)/almere_dei.gds -rd top=almere_dei -rd chip=1)
	cp $(HANDOFF_CHIP_DIR)/6_final.v $(HANDOFF_DIR)/almere_dei.v
	cp $(HANDOFF_CHIP_DIR)/6_final.spef $(HANDOFF_DIR)/almere_dei_slow.spef
	cp $(HANDOFF_CHIP_DIR)/6_final.spef $(HANDOFF_DIR)/almere_dei_fast.spef
	$(call handoff_run,$(notdir $(HANDOFF_DIR))_lef,HANDOFF_ODB=$(HANDOFF_CHIP_DIR)/6_final.odb \
	  HANDOFF_LEF=$(HANDOFF_DIR)/almere_dei.lef $(HANDOFF_OPENROAD) flow/handoff/abstract.tcl)
	for corner in slow fast; do \
	  $(call handoff_run,$(notdir $(HANDOFF_DIR))_$$corner,HANDOFF_CORNER=$$corner HANDOFF_SPEF=$(HANDOFF_DIR)/almere_dei_$$corner.spef \
	    HANDOFF_LIB=$(HANDOFF_DIR)/almere_dei_$$corner.lib $(HANDOFF_CHIP_ENV) $(HANDOFF_OPENROAD) flow/handoff/chip_model.tcl); \
	done
	for mode in func shift; do \
	  $(call handoff_run,$(notdir $(HANDOFF_DIR))_$$mode,HANDOFF_MODE=$$mode HANDOFF_SDC=$(HANDOFF_DIR)/almere_dei_$$mode.sdc \
	    $(HANDOFF_CHIP_ENV) $(HANDOFF_OPENROAD) flow/handoff/chip_sdc.tcl); \
	done
	ls -l $(HANDOFF_DIR)

# Pinout table of the routed chip, committed with this rule and its script as the generator
PINOUT_ODB ?= $(HANDOFF_CHIP_DIR)/6_final.odb

pinout:
	@$(call handoff_inputs,$(PINOUT_ODB))
	openroad -python -exit scripts/pinout.py $(PINOUT_ODB) doc/pinout.rst
