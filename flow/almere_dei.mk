# Chip top: synthesis in ORFS, then our own OpenROAD stages, each from the previous stage's database
THREADS ?= 4
CHIP_DIR ?= build/almere_dei
CHIP_FLOW = flow/almere_dei
CHIP_SDC = constraints/almere_dei.sdc constraints/almere_dei_shift.sdc
CHIP_OPENROAD = CHIP_DIR=$(CHIP_DIR) THREADS=$(THREADS) QT_QPA_PLATFORM=offscreen openroad -no_init -exit -threads $(THREADS)
CHIP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(CHIP_FLOW)/config.mk) \
  WORK_HOME=$(abspath $(CHIP_DIR))/orfs NUM_CORES=$(THREADS)
CHIP_ORFS_RESULTS = $(CHIP_DIR)/orfs/results/ihp-sg13g2/almere_dei/base

# Partition view: the partition's abstract
CHIP_EDI_LEF = build/dei_edi/dei_edi.lef

.PHONY: chip-synth chip-floorplan chip-place

chip-synth: $(CHIP_DIR)/1_synth.odb
chip-floorplan: $(CHIP_DIR)/2_floorplan.odb
chip-place: $(CHIP_DIR)/3_place.odb

$(CHIP_DIR)/1_synth.odb: $(wildcard rtl/*.sv) $(CHIP_SDC) $(CHIP_FLOW)/config.mk $(CHIP_EDI_LEF)
	@test -f $(CHIP_EDI_LEF) || { echo "no dei_edi abstract: $(CHIP_EDI_LEF)"; exit 1; }
	mkdir -p $(CHIP_DIR)/logs
	rm -rf $(CHIP_ORFS_RESULTS)
	$(CHIP_ORFS) synth > $(CHIP_DIR)/logs/1_synth.log 2>&1 || { tail -40 $(CHIP_DIR)/logs/1_synth.log; exit 1; }
	cp $(CHIP_ORFS_RESULTS)/1_2_yosys.v $(CHIP_DIR)/1_synth.v
	cp $(CHIP_ORFS_RESULTS)/1_synth.odb $@

# Floorplan: die, pad ring, macros and partition; scan flops; power grid
$(CHIP_DIR)/2_1_floorplan.odb: $(CHIP_DIR)/1_synth.odb $(CHIP_FLOW)/floorplan.tcl $(CHIP_FLOW)/load.tcl $(CHIP_SDC)
	$(CHIP_OPENROAD) $(CHIP_FLOW)/floorplan.tcl > $(CHIP_DIR)/logs/2_1_floorplan.log 2>&1 || { tail -30 $(CHIP_DIR)/logs/2_1_floorplan.log; exit 1; }

$(CHIP_DIR)/2_2_scan.odb: $(CHIP_DIR)/2_1_floorplan.odb $(CHIP_FLOW)/scan.tcl
	$(CHIP_OPENROAD) $(CHIP_FLOW)/scan.tcl > $(CHIP_DIR)/logs/2_2_scan.log 2>&1 || { tail -30 $(CHIP_DIR)/logs/2_2_scan.log; exit 1; }

$(CHIP_DIR)/2_floorplan.odb: $(CHIP_DIR)/2_2_scan.odb $(CHIP_FLOW)/pdn.tcl
	$(CHIP_OPENROAD) $(CHIP_FLOW)/pdn.tcl > $(CHIP_DIR)/logs/2_3_pdn.log 2>&1 || { tail -30 $(CHIP_DIR)/logs/2_3_pdn.log; exit 1; }

# Placement with scan stitching
$(CHIP_DIR)/3_place.odb: $(CHIP_DIR)/2_floorplan.odb $(CHIP_FLOW)/place.tcl $(CHIP_FLOW)/stitch.tcl \
  constraints/almere_dei_func_scan.sdc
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

$(CHIP_EDI_VIEWS)/clock_latency.txt: scripts/edi_clock_views.py $(wildcard build/dei_edi/dei_edi_*.lib build/dei_edi/reports/clock_latency.txt)
	python3 scripts/edi_clock_views.py build/dei_edi $(CHIP_EDI_VIEWS)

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

$(CHIP_DIR)/5_grt.odb: $(CHIP_DIR)/4_cts.odb $(CHIP_FLOW)/grt.tcl $(CHIP_TIMED)
	$(CHIP_STAGE) $(CHIP_FLOW)/grt.tcl > $(CHIP_DIR)/logs/5_grt.log 2>&1 || { tail -30 $(CHIP_DIR)/logs/5_grt.log; exit 1; }

$(CHIP_DIR)/6_1_route.odb: $(CHIP_DIR)/5_grt.odb $(CHIP_FLOW)/route.tcl $(CHIP_TIMED)
	$(CHIP_STAGE) $(CHIP_FLOW)/route.tcl > $(CHIP_DIR)/logs/6_1_route.log 2>&1 || { tail -30 $(CHIP_DIR)/logs/6_1_route.log; exit 1; }

$(CHIP_DIR)/6_route.odb: $(CHIP_DIR)/6_1_route.odb $(CHIP_FLOW)/route_antenna.tcl $(CHIP_TIMED)
	$(CHIP_STAGE) $(CHIP_FLOW)/route_antenna.tcl > $(CHIP_DIR)/logs/6_2_antenna.log 2>&1 || { tail -30 $(CHIP_DIR)/logs/6_2_antenna.log; exit 1; }

# ECO against extracted parasitics: those of a sign-off run on the routed database (CHIP_SPEF_DIR)
CHIP_SPEF_DIR ?= build/signoff-chip/parasitics
$(CHIP_DIR)/6_3_eco.odb: $(CHIP_DIR)/6_route.odb $(CHIP_FLOW)/eco.tcl $(CHIP_TIMED)
	CHIP_SPEF_DIR=$(CHIP_SPEF_DIR) $(CHIP_STAGE) $(CHIP_FLOW)/eco.tcl > $(CHIP_DIR)/logs/6_3_eco.log 2>&1 || { tail -30 $(CHIP_DIR)/logs/6_3_eco.log; exit 1; }

# Final views, then the GDS with the partition's, the seal ring and fill
$(CHIP_DIR)/6_final.odb: $(CHIP_DIR)/6_3_eco.odb $(CHIP_FLOW)/final.tcl $(CHIP_TIMED)
	$(CHIP_STAGE) $(CHIP_FLOW)/final.tcl > $(CHIP_DIR)/logs/6_final.log 2>&1 || { tail -30 $(CHIP_DIR)/logs/6_final.log; exit 1; }

$(CHIP_DIR)/6_final.gds: $(CHIP_DIR)/6_final.odb scripts/chip_gds.sh $(wildcard build/dei_edi/6_final.gds)
	scripts/chip_gds.sh $(CHIP_DIR) > $(CHIP_DIR)/logs/6_gds.log 2>&1 || { tail -30 $(CHIP_DIR)/logs/6_gds.log; exit 1; }
