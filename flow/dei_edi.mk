# dei_edi partition: ORFS synthesis, then our own OpenROAD stages, each from the last stage's database

EDI_BUILD ?= build/dei_edi
EDI_THREADS ?= 4
EDI_PLACE_DENSITY ?= 0.6
EDI_TIMING_DRIVEN ?= 1
EDI_VERILOG ?= $(sort $(wildcard rtl/edi/*.sv))
# The chip's views come from the placed partition in CI and from the routed one for sign-off.
EDI_ABSTRACT_SOURCE ?= 4_place

EDI_LOGS = $(EDI_BUILD)/logs
EDI_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/dei_edi/config.mk \
  EDI_ROOT=$(CURDIR) EDI_VERILOG="$(abspath $(EDI_VERILOG))" \
  WORK_HOME=$(CURDIR)/$(EDI_BUILD) \
  RESULTS_DIR=$(CURDIR)/$(EDI_BUILD) \
  LOG_DIR=$(CURDIR)/$(EDI_LOGS) \
  REPORTS_DIR=$(CURDIR)/$(EDI_BUILD)/reports \
  OBJECTS_DIR=$(CURDIR)/$(EDI_BUILD)/objects \
  NUM_CORES=$(EDI_THREADS)
EDI_OPENROAD = EDI_BUILD=$(EDI_BUILD) EDI_PLACE_DENSITY=$(EDI_PLACE_DENSITY) EDI_TIMING_DRIVEN=$(EDI_TIMING_DRIVEN) \
  openroad -exit -no_init -threads $(EDI_THREADS)
EDI_COMMON = flow/common/kit.tcl constraints/dei_edi.sdc

.PHONY: edi-synth edi-floorplan edi-place edi-abstract edi-check edi-cts edi-grt edi-route edi-final edi-gds

edi-synth: $(EDI_BUILD)/1_synth.odb
edi-floorplan: $(EDI_BUILD)/3_pdn.odb
edi-place: $(EDI_BUILD)/4_place.odb
edi-abstract: $(EDI_BUILD)/dei_edi.lef

$(EDI_BUILD)/1_synth.odb: $(EDI_VERILOG) constraints/dei_edi.sdc flow/dei_edi/config.mk flow/common/synth.tcl
	$(EDI_ORFS) synth
	cp $(EDI_BUILD)/1_2_yosys.v $(EDI_BUILD)/1_synth.v
	$(EDI_OPENROAD) -log $(EDI_LOGS)/1_3_cell_count.log flow/dei_edi/synth_report.tcl

$(EDI_BUILD)/2_floorplan.odb: $(EDI_BUILD)/1_synth.odb flow/dei_edi/floorplan.tcl flow/common/spares.tcl flow/common/ties.tcl $(EDI_COMMON)
	$(EDI_OPENROAD) -log $(EDI_LOGS)/2_floorplan.log flow/dei_edi/floorplan.tcl

$(EDI_BUILD)/3_pdn.odb: $(EDI_BUILD)/2_floorplan.odb flow/dei_edi/pdn.tcl flow/common/spares.tcl $(EDI_COMMON)
	$(EDI_OPENROAD) -log $(EDI_LOGS)/3_pdn.log flow/dei_edi/pdn.tcl

$(EDI_BUILD)/4_1_global.odb: $(EDI_BUILD)/3_pdn.odb flow/dei_edi/global_place.tcl $(EDI_COMMON)
	$(EDI_OPENROAD) -log $(EDI_LOGS)/4_1_global.log flow/dei_edi/global_place.tcl

$(EDI_BUILD)/4_2_scan.odb: $(EDI_BUILD)/4_1_global.odb flow/dei_edi/scan.tcl $(EDI_COMMON)
	$(EDI_OPENROAD) -log $(EDI_LOGS)/4_2_scan.log flow/dei_edi/scan.tcl

$(EDI_BUILD)/4_place.odb: $(EDI_BUILD)/4_2_scan.odb flow/dei_edi/place.tcl flow/dei_edi/sram_pins.tcl flow/common/trees.tcl \
  $(EDI_COMMON)
	$(EDI_OPENROAD) -log $(EDI_LOGS)/4_3_place.log flow/dei_edi/place.tcl
	QT_QPA_PLATFORM=offscreen $(EDI_OPENROAD) -gui -log $(EDI_LOGS)/4_4_image.log flow/dei_edi/image.tcl

# From the routed partition, each corner's view is timed on sign-off's extraction for that corner, scaled as
# sign-off scales it and extracted in a session of its own.
$(EDI_BUILD)/dei_edi.lef: $(EDI_BUILD)/$(EDI_ABSTRACT_SOURCE).odb flow/dei_edi/abstract.tcl \
  flow/handoff/extract.tcl flow/handoff/parasitics.tcl $(EDI_COMMON)
	for corner in slow typ fast; do \
	  if [ $(EDI_ABSTRACT_SOURCE) = 6_final ]; then \
	    HANDOFF_CORNER=$$corner HANDOFF_ODB=$(EDI_BUILD)/6_final.odb HANDOFF_SPEF=$(EDI_BUILD)/6_final_$$corner.spef \
	      $(EDI_OPENROAD) -log $(EDI_LOGS)/5_extract_$$corner.log flow/handoff/extract.tcl || exit 1; \
	  fi; \
	  EDI_CORNER=$$corner EDI_ABSTRACT_SOURCE=$(EDI_ABSTRACT_SOURCE) $(EDI_OPENROAD) -log $(EDI_LOGS)/5_abstract_$$corner.log flow/dei_edi/abstract.tcl || exit 1; \
	done

edi-check: $(EDI_BUILD)/4_place.odb
	openroad -python -exit scripts/check_floorplan.py $(EDI_BUILD)/4_place.odb

edi-cts: $(EDI_BUILD)/5_cts.odb
edi-grt: $(EDI_BUILD)/6_grt.odb

$(EDI_BUILD)/5_cts.odb: $(EDI_BUILD)/4_place.odb flow/dei_edi/cts.tcl flow/dei_edi/clock_report.tcl $(EDI_COMMON)
	$(EDI_OPENROAD) -log $(EDI_LOGS)/5_cts.log flow/dei_edi/cts.tcl

$(EDI_BUILD)/6_grt.odb: $(EDI_BUILD)/5_cts.odb flow/dei_edi/global_route.tcl flow/dei_edi/clock_report.tcl flow/dei_edi/sram_pins.tcl $(EDI_COMMON)
	$(EDI_OPENROAD) -log $(EDI_LOGS)/6_grt.log flow/dei_edi/global_route.tcl

edi-route: $(EDI_BUILD)/6_route.odb
edi-final: $(EDI_BUILD)/6_final.odb
edi-gds: $(EDI_BUILD)/6_final.gds

$(EDI_BUILD)/6_1_droute.odb: $(EDI_BUILD)/6_grt.odb flow/dei_edi/route.tcl $(EDI_COMMON)
	$(EDI_OPENROAD) -log $(EDI_LOGS)/6_1_route.log flow/dei_edi/route.tcl

$(EDI_BUILD)/6_route.odb: $(EDI_BUILD)/6_1_droute.odb flow/dei_edi/antenna.tcl scripts/antenna_margin.py $(EDI_COMMON)
	$(EDI_OPENROAD) -log $(EDI_LOGS)/6_2_antenna.log flow/dei_edi/antenna.tcl

# The ECO reads sign-off's extraction at the slow corner, where the capacitance limits bind, and at the
# fast one for hold, in two rounds, the second from the first one's database.
EDI_ECO_EXTRACT = HANDOFF_CORNER=slow HANDOFF_ODB=$(EDI_BUILD)/$(1).odb HANDOFF_SPEF=$(EDI_BUILD)/$(1).spef \
  $(EDI_OPENROAD) -log $(EDI_LOGS)/extract_$(1).log flow/handoff/extract.tcl && \
  HANDOFF_CORNER=fast HANDOFF_ODB=$(EDI_BUILD)/$(1).odb HANDOFF_SPEF=$(EDI_BUILD)/$(1)_fast.spef \
  $(EDI_OPENROAD) -log $(EDI_LOGS)/extract_$(1)_fast.log flow/handoff/extract.tcl
EDI_ECO_DEPS = flow/dei_edi/eco.tcl flow/handoff/extract.tcl flow/handoff/parasitics.tcl $(EDI_COMMON)

$(EDI_BUILD)/6_eco_1.odb: $(EDI_BUILD)/6_route.odb $(EDI_ECO_DEPS)
	$(call EDI_ECO_EXTRACT,6_route)
	EDI_ECO_IN=6_route EDI_ECO_OUT=6_eco_1 $(EDI_OPENROAD) -log $(EDI_LOGS)/6_3_eco_1.log flow/dei_edi/eco.tcl

$(EDI_BUILD)/6_eco.odb: $(EDI_BUILD)/6_eco_1.odb $(EDI_ECO_DEPS)
	$(call EDI_ECO_EXTRACT,6_eco_1)
	EDI_ECO_IN=6_eco_1 EDI_ECO_OUT=6_eco $(EDI_OPENROAD) -log $(EDI_LOGS)/6_3_eco_2.log flow/dei_edi/eco.tcl

$(EDI_BUILD)/6_final.odb: $(EDI_BUILD)/6_eco.odb flow/dei_edi/final.tcl flow/dei_edi/clock_report.tcl $(EDI_COMMON)
	$(EDI_OPENROAD) -log $(EDI_LOGS)/6_final.log flow/dei_edi/final.tcl

# GDS: the flow's own merge of the routed DEF with the cells' and SRAMs' layouts, then metal fill
# of our own, so that the partition meets the density rules wherever the chip places it
$(EDI_BUILD)/6_final.gds: $(EDI_BUILD)/6_final.odb scripts/fill_metal.py scripts/density_windows.py
	$(EDI_ORFS) do-gds > $(EDI_LOGS)/6_gds.log 2>&1 || { tail -20 $(EDI_LOGS)/6_gds.log; exit 1; }
	mv $(EDI_BUILD)/6_final.gds $(EDI_BUILD)/6_2_unfilled.gds
	klayout -b -r scripts/fill_metal.py -rd input=$(EDI_BUILD)/6_2_unfilled.gds -rd output=$@ \
	  -rd threads=$(EDI_THREADS) > $(EDI_LOGS)/6_fill.log 2>&1 || { tail -20 $(EDI_LOGS)/6_fill.log; exit 1; }
	grep "^density" $(EDI_LOGS)/6_fill.log
