# The kit's antenna deck in its stricter form on the chip's final GDS (scripts/strict_antenna.sh); it
# reads the GDS as it stands and builds nothing. About three hours on one thread.
STRICT_GDS ?= $(CHIP_DIR)/6_final.gds
STRICT_TOP ?= almere_dei
STRICT_DIR ?= build/strict_antenna
# the routed databases whose cells the report's markers lie in, for the trace, and their GDS
STRICT_EDI_ODB ?= $(EDI_BUILD)/6_final.odb
STRICT_CHIP_ODB ?= $(CHIP_DIR)/6_final.odb
STRICT_EDI_GDS ?= $(STRICT_EDI_ODB:.odb=.gds)
STRICT_CHIP_GDS ?= $(STRICT_CHIP_ODB:.odb=.gds)

.PHONY: strict-antenna strict-antenna-trace
strict-antenna:
	scripts/strict_antenna.sh $(STRICT_GDS) $(STRICT_TOP) $(STRICT_DIR)

# Each marked gate's instance and input nets, and whether a net reaches a pin of its level (the
# partition's edge or a chip port); reads the report of strict-antenna and builds nothing.
# Then each gate's net is traced in its cell's GDS and found in the database: the gate's pin, net and
# driver, the net's wire on each layer, and OpenROAD's own ratio for the pin next to the deck's.
strict-antenna-trace:
	python3 scripts/strict_antenna_points.py $(STRICT_DIR)/antenna.lyrdb > $(STRICT_DIR)/points.txt
	@if [ ! -s $(STRICT_DIR)/points.txt ]; then echo "TRACE the report marks no gate"; fi
	python3 scripts/strict_antenna_points.py $(STRICT_DIR)/antenna.lyrdb --nets $(STRICT_DIR)/nets.txt \
	  --gds dei_edi=$(STRICT_EDI_GDS) --gds $(STRICT_TOP)=$(STRICT_CHIP_GDS) > /dev/null
	@set -e; for cell in $$(cut -d' ' -f1 $(STRICT_DIR)/points.txt | sort -u); do \
	  case $$cell in \
	    dei_edi) odb=$(STRICT_EDI_ODB) ;; \
	    $(STRICT_TOP)) odb=$(STRICT_CHIP_ODB) ;; \
	    *) echo "TRACE ERROR markers in cell $$cell, which has no database here"; exit 1 ;; \
	  esac; \
	  TRACE_ODB=$$odb TRACE_POINTS=$(STRICT_DIR)/points.txt TRACE_NETS=$(STRICT_DIR)/nets.txt TRACE_CELL=$$cell \
	    openroad -exit -no_init scripts/strict_antenna_trace.tcl > $(STRICT_DIR)/trace_$$cell.log 2>&1 || \
	    { grep TRACE $(STRICT_DIR)/trace_$$cell.log; exit 1; }; \
	  grep TRACE $(STRICT_DIR)/trace_$$cell.log; \
	done
