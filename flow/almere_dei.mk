# Chip top: synthesis in ORFS, then our own OpenROAD stages, each from the previous stage's database
THREADS ?= 4
CHIP_DIR ?= build/almere_dei
CHIP_FLOW = flow/almere_dei
CHIP_SDC = constraints/almere_dei.sdc constraints/almere_dei_shift.sdc
CHIP_OPENROAD = CHIP_DIR=$(CHIP_DIR) THREADS=$(THREADS) QT_QPA_PLATFORM=offscreen openroad -no_init -exit -threads $(THREADS)
CHIP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(CHIP_FLOW)/config.mk) \
  WORK_HOME=$(abspath $(CHIP_DIR))/orfs NUM_CORES=$(THREADS)
CHIP_ORFS_RESULTS = $(CHIP_DIR)/orfs/results/ihp-sg13g2/almere_dei/base

# Partition view: the partition's abstract. The chip's stages follow a copy that changes only with the
# abstract's content, since every partition run writes the abstract again.
CHIP_EDI_LEF = build/dei_edi/dei_edi.lef
CHIP_EDI_LEF_COPY = $(CHIP_DIR)/dei_edi.lef

$(CHIP_EDI_LEF_COPY): $(CHIP_EDI_LEF)
	mkdir -p $(CHIP_DIR)
	cmp -s $< $@ || cp $< $@

.PHONY: chip-synth chip-floorplan chip-place

chip-synth: $(CHIP_DIR)/1_synth.odb
chip-floorplan: $(CHIP_DIR)/2_floorplan.odb
chip-place: $(CHIP_DIR)/3_place.odb

$(CHIP_DIR)/1_synth.odb: $(wildcard rtl/*.sv) $(CHIP_SDC) $(CHIP_FLOW)/config.mk $(CHIP_EDI_LEF_COPY)
	@test -f $(CHIP_EDI_LEF) || { echo "no dei_edi abstract: $(CHIP_EDI_LEF)"; exit 1; }
	mkdir -p $(CHIP_DIR)/logs
	rm -rf $(CHIP_ORFS_RESULTS)
	$(CHIP_ORFS) synth > $(CHIP_DIR)/logs/1_synth.log 2>&1 || { tail -40 $(CHIP_DIR)/logs/1_synth.log; exit 1; }
	cp $(CHIP_ORFS_RESULTS)/1_2_yosys.v $(CHIP_DIR)/1_synth.v
	cp $(CHIP_ORFS_RESULTS)/1_synth.odb $@

# Floorplan: die, pad ring, macros and partition; scan flops; power grid
$(CHIP_DIR)/2_1_floorplan.odb: $(CHIP_DIR)/1_synth.odb $(CHIP_FLOW)/floorplan.tcl $(CHIP_FLOW)/load.tcl $(CHIP_SDC) \
  $(CHIP_FLOW)/revision.tcl flow/common/spares.tcl flow/common/ties.tcl
	$(CHIP_OPENROAD) $(CHIP_FLOW)/floorplan.tcl > $(CHIP_DIR)/logs/2_1_floorplan.log 2>&1 || { tail -30 $(CHIP_DIR)/logs/2_1_floorplan.log; exit 1; }

$(CHIP_DIR)/2_2_scan.odb: $(CHIP_DIR)/2_1_floorplan.odb $(CHIP_FLOW)/scan.tcl
	$(CHIP_OPENROAD) $(CHIP_FLOW)/scan.tcl > $(CHIP_DIR)/logs/2_2_scan.log 2>&1 || { tail -30 $(CHIP_DIR)/logs/2_2_scan.log; exit 1; }

$(CHIP_DIR)/2_floorplan.odb: $(CHIP_DIR)/2_2_scan.odb $(CHIP_FLOW)/pdn.tcl $(CHIP_FLOW)/revision.tcl
	$(CHIP_OPENROAD) $(CHIP_FLOW)/pdn.tcl > $(CHIP_DIR)/logs/2_3_pdn.log 2>&1 || { tail -30 $(CHIP_DIR)/logs/2_3_pdn.log; exit 1; }

# Placement with scan stitching
$(CHIP_DIR)/3_place.odb: $(CHIP_DIR)/2_floorplan.odb $(CHIP_FLOW)/place.tcl $(CHIP_FLOW)/stitch.tcl \
  flow/common/trees.tcl constraints/almere_dei_func_scan.sdc
	$(CHIP_OPENROAD) $(CHIP_FLOW)/place.tcl > $(CHIP_DIR)/logs/3_place.log 2>&1 || { tail -30 $(CHIP_DIR)/logs/3_place.log; exit 1; }

# Clock trees and repair, with the partition's views moved by its internal clock latency
CHIP_EDI_VIEWS = $(CHIP_DIR)/edi_views
CHIP_STAGE = CHIP_EDI_VIEWS=$(CHIP_EDI_VIEWS) $(CHIP_OPENROAD)
CHIP_TIMED = $(CHIP_FLOW)/load.tcl $(CHIP_SDC) constraints/almere_dei_func_scan.sdc $(CHIP_EDI_VIEWS)/clock_latency.txt

.PHONY: chip-cts chip-grt chip-route chip-final

chip-cts: $(CHIP_DIR)/4_cts.odb
chip-grt: $(CHIP_DIR)/5_grt.odb
chip-route: $(CHIP_DIR)/6_route.odb
chip-final: $(CHIP_DIR)/6_final.gds

# Views are written to a scratch folder and copied only where they changed, so that a partition run that
# leaves them as they were starts no chip stage again
$(CHIP_EDI_VIEWS)/clock_latency.txt: scripts/edi_clock_views.py $(wildcard build/dei_edi/dei_edi_*.lib build/dei_edi/reports/clock_latency.txt)
	rm -rf $(CHIP_EDI_VIEWS).new
	python3 scripts/edi_clock_views.py build/dei_edi $(CHIP_EDI_VIEWS).new
	mkdir -p $(CHIP_EDI_VIEWS)
	for file in $(CHIP_EDI_VIEWS).new/*; do cmp -s $$file $(CHIP_EDI_VIEWS)/$${file##*/} || cp $$file $(CHIP_EDI_VIEWS)/; done
	rm -rf $(CHIP_EDI_VIEWS).new

$(CHIP_DIR)/4_1_cts.odb: $(CHIP_DIR)/3_place.odb $(CHIP_FLOW)/cts.tcl $(CHIP_TIMED)
	$(CHIP_STAGE) $(CHIP_FLOW)/cts.tcl > $(CHIP_DIR)/logs/4_1_cts.log 2>&1 || { tail -30 $(CHIP_DIR)/logs/4_1_cts.log; exit 1; }

$(CHIP_DIR)/4_2_repair.odb: $(CHIP_DIR)/4_1_cts.odb $(CHIP_FLOW)/repair.tcl $(CHIP_TIMED)
	$(CHIP_STAGE) $(CHIP_FLOW)/repair.tcl > $(CHIP_DIR)/logs/4_2_repair.log 2>&1 || { tail -30 $(CHIP_DIR)/logs/4_2_repair.log; exit 1; }

$(CHIP_DIR)/4_cts.odb: $(CHIP_DIR)/4_2_repair.odb $(CHIP_FLOW)/vout_hold.tcl $(CHIP_TIMED)
	$(CHIP_STAGE) $(CHIP_FLOW)/vout_hold.tcl > $(CHIP_DIR)/logs/4_3_vout.log 2>&1 || { tail -30 $(CHIP_DIR)/logs/4_3_vout.log; exit 1; }
	for corner in slow fast; do \
	  CHIP_STAGE=4_cts CHIP_CORNER=$$corner $(CHIP_STAGE) $(CHIP_FLOW)/vout_window.tcl > $(CHIP_DIR)/logs/4_4_vout_$$corner.log 2>&1 || exit 1; \
	  grep "vout window" $(CHIP_DIR)/logs/4_4_vout_$$corner.log; \
	done

$(CHIP_DIR)/5_grt.odb: $(CHIP_DIR)/4_cts.odb $(CHIP_FLOW)/grt.tcl $(CHIP_FLOW)/sram_inputs.tcl flow/dei_edi/sram_pins.tcl $(CHIP_TIMED)
	$(CHIP_STAGE) $(CHIP_FLOW)/grt.tcl > $(CHIP_DIR)/logs/5_grt.log 2>&1 || { tail -30 $(CHIP_DIR)/logs/5_grt.log; exit 1; }

$(CHIP_DIR)/6_1_route.odb: $(CHIP_DIR)/5_grt.odb $(CHIP_FLOW)/route.tcl $(CHIP_TIMED)
	$(CHIP_STAGE) $(CHIP_FLOW)/route.tcl > $(CHIP_DIR)/logs/6_1_route.log 2>&1 || { tail -30 $(CHIP_DIR)/logs/6_1_route.log; exit 1; }

$(CHIP_DIR)/6_route.odb: $(CHIP_DIR)/6_1_route.odb $(CHIP_FLOW)/route_antenna.tcl $(CHIP_TIMED)
	$(CHIP_STAGE) $(CHIP_FLOW)/route_antenna.tcl > $(CHIP_DIR)/logs/6_2_antenna.log 2>&1 || { tail -30 $(CHIP_DIR)/logs/6_2_antenna.log; exit 1; }

# Extraction of a routed stage, in a session of its own, with its corner copies (spef_corners.tcl)
$(CHIP_DIR)/%_slow.spef: $(CHIP_DIR)/%.odb $(CHIP_FLOW)/extract.tcl $(CHIP_FLOW)/spef_corners.tcl
	CHIP_STAGE=$* $(CHIP_OPENROAD) $(CHIP_FLOW)/extract.tcl > $(CHIP_DIR)/logs/extract_$*.log 2>&1 || { tail -30 $(CHIP_DIR)/logs/extract_$*.log; exit 1; }

$(CHIP_DIR)/%_fast.spef: $(CHIP_DIR)/%_slow.spef
	@test -f $@ || { echo "$@ was not written with $<"; exit 1; }

# kept for the ECO rounds' records, though make reaches them through patterns only
.PRECIOUS: $(CHIP_DIR)/%_slow.spef $(CHIP_DIR)/%_fast.spef $(CHIP_DIR)/reports/vout_slack_%_fast.txt $(CHIP_DIR)/6_%_1_eco.odb

# The ECO stage on the routed database, in three rounds, each against the flow's own extraction of its
# input (or a sign-off run's, CHIP_ECO_SPEF_SLOW and CHIP_ECO_SPEF_FAST from its parasitics folder). Each
# round finds its work in its own reports (eco.tcl); its antennas are mended in a session of their own.
# A round times the wires of the cells that it adds on estimates only, so the last round repairs the
# second's on extraction: on revision C's chip the second round's long-wire buffer on the FIELD_LINES
# crossing left u_vout_format/v_q's scan-capture hold at +0.03 ns on the final extraction (0.00 ns on
# the kit's Liberty 0.1.4), where that round's own report had read 0.08 ns over scan shift's hold.
CHIP_ECO_SPEF = $(if $(CHIP_ECO_SPEF_SLOW),$(CHIP_ECO_SPEF_SLOW) $(CHIP_ECO_SPEF_FAST),$(CHIP_DIR)/$(1)_slow.spef $(CHIP_DIR)/$(1)_fast.spef)
CHIP_ECO_ENV = CHIP_SPEF_SLOW=$(or $(CHIP_ECO_SPEF_SLOW),$(CHIP_DIR)/$(1)_slow.spef) CHIP_SPEF_FAST=$(or $(CHIP_ECO_SPEF_FAST),$(CHIP_DIR)/$(1)_fast.spef)

# The video outputs' early slack at the fast corner alone, for the round's delay cells
$(CHIP_DIR)/reports/vout_slack_%_fast.txt: $(CHIP_DIR)/%.odb $(call CHIP_ECO_SPEF,%) $(CHIP_FLOW)/vout_window.tcl $(CHIP_TIMED)
	CHIP_SPEF=$(or $(CHIP_ECO_SPEF_FAST),$(CHIP_DIR)/$*_fast.spef) CHIP_STAGE=$* CHIP_CORNER=fast CHIP_WINDOW_NO_STOP=1 \
	  $(CHIP_STAGE) $(CHIP_FLOW)/vout_window.tcl > $(CHIP_DIR)/logs/vout_slack_$*.log 2>&1 || { tail -30 $(CHIP_DIR)/logs/vout_slack_$*.log; exit 1; }

# Round 1 from the routed stage, round 2 from round 1, round 3 from round 2. The rules are written out for each round, because
# make uses a pattern rule only once in a chain of intermediate files and would find no rule for round 2.
define CHIP_ECO_ROUND
$(CHIP_DIR)/6_$(1)_1_eco.odb: $(CHIP_DIR)/$(2).odb $(CHIP_DIR)/reports/vout_slack_$(2)_fast.txt \
  $(call CHIP_ECO_SPEF,$(2)) $(CHIP_FLOW)/eco.tcl $(CHIP_TIMED)
	$(call CHIP_ECO_ENV,$(2)) CHIP_ECO_IN=$(2) CHIP_ECO_OUT=6_$(1)_1_eco \
	  CHIP_VOUT_SLACK=$(CHIP_DIR)/reports/vout_slack_$(2)_fast.txt \
	  $(CHIP_STAGE) $(CHIP_FLOW)/eco.tcl > $(CHIP_DIR)/logs/6_$(1)_1_eco.log 2>&1 || { tail -30 $(CHIP_DIR)/logs/6_$(1)_1_eco.log; exit 1; }

# its antennas, in a session of its own, with a diode beside each gate that breaks the rule
$(CHIP_DIR)/6_$(1)_eco.odb: $(CHIP_DIR)/6_$(1)_1_eco.odb $(CHIP_FLOW)/antenna_diodes.tcl $(CHIP_FLOW)/sram_inputs.tcl flow/dei_edi/sram_pins.tcl \
  scripts/antenna_margin.py $(CHIP_TIMED)
	CHIP_ANTENNA_IN=6_$(1)_1_eco CHIP_ANTENNA_OUT=6_$(1)_eco CHIP_ANTENNA_GUIDES=6_$(1)_1_eco \
	  $(CHIP_STAGE) $(CHIP_FLOW)/antenna_diodes.tcl > $(CHIP_DIR)/logs/6_$(1)_antenna.log 2>&1 || { tail -30 $(CHIP_DIR)/logs/6_$(1)_antenna.log; exit 1; }
endef
$(eval $(call CHIP_ECO_ROUND,3,6_route))
$(eval $(call CHIP_ECO_ROUND,4,6_3_eco))
$(eval $(call CHIP_ECO_ROUND,5,6_4_eco))

# Final views, then the GDS with the partition's, the seal ring and fill
$(CHIP_DIR)/6_final.odb: $(CHIP_DIR)/6_5_eco.odb $(CHIP_FLOW)/final.tcl $(CHIP_TIMED)
	CHIP_FINAL_FROM=6_5_eco $(CHIP_STAGE) $(CHIP_FLOW)/final.tcl > $(CHIP_DIR)/logs/6_final.log 2>&1 || { tail -30 $(CHIP_DIR)/logs/6_final.log; exit 1; }

$(CHIP_DIR)/6_final.gds: $(CHIP_DIR)/6_final.odb scripts/chip_gds.sh scripts/chip_fill_feol.py scripts/fill_metal.py scripts/density_windows.py $(wildcard build/dei_edi/6_final.gds)
	scripts/chip_gds.sh $(CHIP_DIR) > $(CHIP_DIR)/logs/6_gds.log 2>&1 || { tail -30 $(CHIP_DIR)/logs/6_gds.log; exit 1; }
