# Late change: an ECO on the frozen chip's routed database, from the patched RTL's synthesis
ECO_DIR ?= build/almere_dei_eco
ECO_SRC ?= build/eco/src
ECO_FLOW = flow/almere_dei_eco
ECO_OPENROAD = CHIP_DIR=$(ECO_DIR) CHIP_EDI_VIEWS=$(CHIP_EDI_VIEWS) THREADS=$(THREADS) QT_QPA_PLATFORM=offscreen \
  openroad -no_init -exit -threads $(THREADS)
ECO_ORFS_RESULTS = $(ECO_DIR)/orfs/results/ihp-sg13g2/almere_dei/base
ECO_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_io.lef \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef \
  $(foreach m,RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(m).lef) \
  $(CHIP_EDI_LEF_COPY)

.PHONY: eco-synth eco-route eco-final eco-moved eco-checks

eco-synth: $(ECO_DIR)/1_synth.v
eco-route: $(ECO_DIR)/6_1_eco.odb
eco-final: $(ECO_DIR)/6_final.gds

# Synthesis of the patched chip RTL with the frozen chip's settings
$(ECO_DIR)/1_synth.v: build/eco/design.json $(CHIP_FLOW)/config.mk $(CHIP_SDC) $(CHIP_EDI_LEF_COPY)
	mkdir -p $(ECO_DIR)/logs
	rm -rf $(ECO_ORFS_RESULTS)
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(CHIP_FLOW)/config.mk) \
	  WORK_HOME=$(abspath $(ECO_DIR))/orfs NUM_CORES=$(THREADS) CHIP_RTL="$(abspath $(sort $(wildcard $(ECO_SRC)/rtl/*.sv)))" \
	  synth > $(ECO_DIR)/logs/1_synth.log 2>&1 || { tail -40 $(ECO_DIR)/logs/1_synth.log; exit 1; }
	cp $(ECO_ORFS_RESULTS)/1_2_yosys.v $@

# The changed cones, against the frozen synthesis and the routed netlist
$(ECO_DIR)/eco_patch.json: $(ECO_DIR)/1_synth.v $(CHIP_DIR)/1_synth.v $(CHIP_DIR)/6_final.v scripts/eco_cones.py
	python3 scripts/eco_cones.py $(CHIP_DIR)/1_synth.v $(ECO_DIR)/1_synth.v $(CHIP_DIR)/6_final.v $(ECO_LEFS) \
	  --liberty $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib --via-edit 'u_reg_file/revision\[\d\]' \
	  -o $@ > $(ECO_DIR)/logs/eco_cones.log
	head -2 $(ECO_DIR)/logs/eco_cones.log

$(ECO_DIR)/6_0_frozen.odb: $(CHIP_DIR)/6_final.odb
	mkdir -p $(ECO_DIR)/logs
	cp $< $@

# The new logic placed, repaired and routed, timed on the frozen chip's extraction
$(ECO_DIR)/6_1_eco.odb: $(ECO_DIR)/6_0_frozen.odb $(ECO_DIR)/eco_patch.json $(ECO_FLOW)/eco.tcl $(CHIP_TIMED) $(CHIP_DIR)/6_final_slow.spef
	CHIP_SPEF_SLOW=$(CHIP_DIR)/6_final_slow.spef CHIP_SPEF_FAST=$(CHIP_DIR)/6_final_fast.spef \
	  $(ECO_OPENROAD) $(ECO_FLOW)/eco.tcl > $(ECO_DIR)/logs/6_1_eco.log 2>&1 || { tail -30 $(ECO_DIR)/logs/6_1_eco.log; exit 1; }

# The new nets' wires are timed only once they are routed, so timing rounds repair the new logic and the
# rerouted frozen nets on the extraction of the stage before: once on the first round's routes, and once
# more after that round's antenna repair, whose diodes and reroutes change wires again. Each timing round's
# antennas are mended in a session of their own.
$(ECO_DIR)/%_slow.spef: $(ECO_DIR)/%.odb $(CHIP_FLOW)/extract.tcl $(CHIP_FLOW)/spef_corners.tcl
	CHIP_STAGE=$* $(ECO_OPENROAD) $(CHIP_FLOW)/extract.tcl > $(ECO_DIR)/logs/extract_$*.log 2>&1 \
	  || { tail -30 $(ECO_DIR)/logs/extract_$*.log; exit 1; }

.PRECIOUS: $(ECO_DIR)/%_slow.spef

define ECO_TIMING_ROUND
$(ECO_DIR)/$(2).odb: $(ECO_DIR)/$(1)_slow.spef $(ECO_FLOW)/eco_timing.tcl $(CHIP_TIMED)
	CHIP_SPEF_SLOW=$(ECO_DIR)/$(1)_slow.spef CHIP_SPEF_FAST=$(ECO_DIR)/$(1)_fast.spef ECO_TIMING_IN=$(1) ECO_TIMING_OUT=$(2) \
	  $(ECO_OPENROAD) $(ECO_FLOW)/eco_timing.tcl > $(ECO_DIR)/logs/$(2).log 2>&1 || { tail -30 $(ECO_DIR)/logs/$(2).log; exit 1; }

$(ECO_DIR)/$(3).odb: $(ECO_DIR)/$(2).odb $(CHIP_FLOW)/antenna_diodes.tcl $(CHIP_FLOW)/sram_inputs.tcl flow/dei_edi/sram_pins.tcl \
  scripts/antenna_margin.py $(CHIP_TIMED)
	CHIP_ANTENNA_IN=$(2) CHIP_ANTENNA_OUT=$(3) CHIP_ANTENNA_GUIDES=$(2) CHIP_ANTENNA_HOLD=1 \
	  $(ECO_OPENROAD) $(CHIP_FLOW)/antenna_diodes.tcl > $(ECO_DIR)/logs/$(3)_antenna.log 2>&1 || { tail -30 $(ECO_DIR)/logs/$(3)_antenna.log; exit 1; }
endef
$(eval $(call ECO_TIMING_ROUND,6_1_eco,6_2_1_eco,6_2_2_eco))
$(eval $(call ECO_TIMING_ROUND,6_2_2_eco,6_2_3_eco,6_2_eco))

# The REVISION bits of the patched netlist, set by moving Via1 alone, in a stage of its own after the reroute
$(ECO_DIR)/6_3_revision.odb: $(ECO_DIR)/6_2_eco.odb $(ECO_DIR)/1_synth.v $(ECO_FLOW)/revision_via.tcl $(CHIP_FLOW)/revision.tcl
	CHIP_DIR=$(ECO_DIR) REVISION_IN=6_2_eco REVISION_OUT=6_3_revision REVISION_NETLIST=$(ECO_DIR)/1_synth.v \
	  openroad -exit -no_init $(ECO_FLOW)/revision_via.tcl > $(ECO_DIR)/logs/6_3_revision.log 2>&1 \
	  || { tail -30 $(ECO_DIR)/logs/6_3_revision.log; exit 1; }
	grep "^REVISION" $(ECO_DIR)/logs/6_3_revision.log

$(ECO_DIR)/6_final.odb: $(ECO_DIR)/6_3_revision.odb $(CHIP_FLOW)/final.tcl $(CHIP_FLOW)/revision.tcl $(CHIP_TIMED)
	CHIP_FINAL_FROM=6_3_revision $(ECO_OPENROAD) $(CHIP_FLOW)/final.tcl > $(ECO_DIR)/logs/6_final.log 2>&1 || { tail -30 $(ECO_DIR)/logs/6_final.log; exit 1; }

$(ECO_DIR)/6_final.gds: $(ECO_DIR)/6_final.odb scripts/chip_gds.sh scripts/chip_fill_feol.py scripts/fill_metal.py \
  scripts/density_windows.py $(wildcard build/dei_edi/6_final.gds)
	scripts/chip_gds.sh $(ECO_DIR) > $(ECO_DIR)/logs/6_gds.log 2>&1 || { tail -30 $(ECO_DIR)/logs/6_gds.log; exit 1; }

# Frozen standard cells that the ECO moved, resized or removed, against the late change's 3%
eco-moved: $(ECO_DIR)/6_final.odb
	FROZEN_ODB=$(CHIP_DIR)/6_final.odb ECO_ODB=$(ECO_DIR)/6_final.odb openroad -python -exit scripts/eco_moved.py

# The via edit against the stage before it: only Via1 cuts differ around the REVISION bits, and only in
# the bits that the late change sets (0x30 to 0x31)
ECO_REVISION_BITS ?= 0
.PHONY: revision-via
revision-via: $(ECO_DIR)/6_3_revision.odb
	BEFORE_ODB=$(ECO_DIR)/6_2_eco.odb AFTER_ODB=$(ECO_DIR)/6_3_revision.odb CHANGED_BITS="$(ECO_REVISION_BITS)" \
	  openroad -python -exit scripts/revision_via_check.py > $(ECO_DIR)/logs/revision_via.log 2>&1; \
	  status=$$?; grep REVISION_VIA $(ECO_DIR)/logs/revision_via.log; exit $$status

# The project's own checks on the ECO's netlist and its sign-off parasitics. Each is a target of its own
# and make runs them with -k, so that every check runs after another has failed, and eco-checks fails if
# any did.
ECO_SIGNOFF = build/signoff/almere_dei_eco
ECO_FLAT = FLAT_CHIP_NETLIST=$(ECO_DIR)/6_final.v FLAT_DIR=build/flat_timing_eco \
  CHIP_SPEF_SLOW=$(ECO_SIGNOFF)/parasitics/slow_1p08V_125C.spef CHIP_SPEF_FAST=$(ECO_SIGNOFF)/parasitics/fast_1p32V_m40C.spef
ECO_FLAT_CHECKS = eco-flat-timing eco-flat-timing-kit eco-clock-insertion eco-reset-arrival
ECO_CHECKS = $(ECO_FLAT_CHECKS) net-shares-eco eco-em eco-scan-shift eco-reset-x eco-history-runs eco-utilisation \
  revision-via spare-list-eco
.PHONY: $(ECO_FLAT_CHECKS) eco-scan-shift eco-reset-x eco-history-runs eco-utilisation
eco-checks:
	$(MAKE) --no-print-directory -k $(ECO_CHECKS)
$(ECO_FLAT_CHECKS):
	$(MAKE) --no-print-directory $(@:eco-%=%) $(ECO_FLAT)
eco-scan-shift:
	BUILD=build/scan_shift_eco $(MAKE) --no-print-directory scan-shift CHIP_NETLIST=$(ECO_DIR)/6_final.v
eco-reset-x:
	BUILD=build/reset_x_eco RTL="$(sort $(wildcard $(ECO_SRC)/rtl/*.sv))" scripts/reset_x_check.sh
eco-history-runs:
	scripts/history_runs.sh $(ECO_SRC)
eco-utilisation:
	$(MAKE) --no-print-directory utilisation UTIL_EDI_ODB=$(EDI_BUILD)/6_final.odb UTIL_CHIP_ODB=$(ECO_DIR)/6_final.odb
