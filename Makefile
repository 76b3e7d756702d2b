# Almere-DEI: bench, partition and chip flows, CI and sign-off
SHELL := /bin/bash
THREADS ?= 4
EDI_THREADS ?= $(THREADS)
BENCH_THREADS ?= $(THREADS)
export TMPDIR ?= /tmp

# Sources keep the date of their last content change, so a new checkout beside a kept build/ redoes only
# the stages whose inputs really changed.
$(shell mkdir -p build && python3 scripts/restamp.py build/source_dates.json)

include flow/dei_edi.mk
include flow/almere_dei.mk
include flow/almere_dei_eco.mk
include $(sort $(wildcard mk/*.mk))

.PHONY: all test test-benches test-layout bench eco-bench mutants design-json edi-ci chip-early edi-early eco-early \
  check-placed

all: edi-abstract chip-place

# The README's test command, which CI runs on every landing. The benches keep all threads but one busy,
# and the partition's placement and the early checks, which use little more than one thread at any count,
# run beside them on the last, after the self-test of make kit-drc on small layouts. Each branch runs its
# steps in turn. The benches' branch patches the late change first, so that a patch that no longer applies
# fails at once. Placement differs with the thread count, so repeat a partition failure of CI with
# THREADS=1 EDI_THREADS=1.
TEST_JOBS = $(if $(filter 1,$(THREADS)),1,2)
TEST_BENCH_THREADS = $(shell echo $$(( $(THREADS) > 1 ? $(THREADS) - 1 : 1 )))

test:
	$(MAKE) --no-print-directory -j$(TEST_JOBS) --output-sync=recurse test-benches test-layout \
	  BENCH_THREADS=$(TEST_BENCH_THREADS) THREADS=1 EDI_THREADS=1

test-benches: eco-rtl bench eco-bench
test-layout: kit-drc-selftest edi-ci edi-early chip-early eco-early
.NOTPARALLEL: test-benches test-layout

bench:
	signoff run signoff/almere_dei.toml -j $(BENCH_THREADS) --only lock,design,bench,mutants,coverage

# the late change's patched sources, with the width runs as a second bench
eco-bench: $(ECO_RTL_DIR)/design.json
	signoff run signoff/almere_dei_eco.toml -j $(BENCH_THREADS) --only lock,design,bench,mutants,coverage

design-json:
	python3 scripts/design_json.py

# partition: synthesis and placement, held to its constraints, macros, supplies and floorplan targets
edi-ci: $(EDI_BUILD)/4_place.odb
	CHECK_ODB=$(EDI_BUILD)/4_place.odb CHECK_SDC=constraints/dei_edi.sdc \
	  openroad -exit -no_init scripts/check_placed.tcl > $(EDI_BUILD)/logs/check_placed.log 2>&1 || \
	  { grep CHECK $(EDI_BUILD)/logs/check_placed.log; exit 1; }
	grep CHECK $(EDI_BUILD)/logs/check_placed.log | tail -1
	openroad -python -exit scripts/check_floorplan.py $(EDI_BUILD)/4_place.odb

edi-early: $(EDI_BUILD)/4_place.odb
	signoff run signoff/dei_edi.toml -j $(THREADS) --early $(EDI_BUILD)/4_place.odb

chip-early: $(CHIP_DIR)/1_synth.odb
	signoff run signoff/almere_dei.toml -j $(THREADS) --early $(CHIP_DIR)/1_synth.v

eco-early: $(ECO_DIR)/1_synth.v
	signoff run signoff/almere_dei_eco.toml -j $(THREADS) --early $(ECO_DIR)/1_synth.v

# README picture of the routed chip, committed with this rule as its generator
PICTURE_ODB ?= $(CHIP_DIR)/6_final.odb
.PHONY: picture
picture: $(PICTURE_ODB) flow/almere_dei/picture.tcl
	PICTURE_ODB=$(PICTURE_ODB) PICTURE=doc/layout.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit -gui -log $(CHIP_DIR)/logs/picture.log flow/almere_dei/picture.tcl

# the routed partition, and the late change's area with its new cells highlighted
.PHONY: picture-edi picture-eco
picture-edi:
	PICTURE_ODB=$(EDI_BUILD)/6_final.odb PICTURE=doc/layout_edi.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit -gui -log $(EDI_BUILD)/logs/picture.log flow/almere_dei/picture.tcl
picture-eco:
	PICTURE_ODB=$(ECO_DIR)/6_final.odb PICTURE=doc/layout_eco.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit -gui -log $(ECO_DIR)/logs/picture.log flow/almere_dei_eco/picture.tcl

# flat utilisation over both levels against the 48% target, placed or (for sign-off) final
UTIL_EDI_ODB ?= $(EDI_BUILD)/4_place.odb
UTIL_CHIP_ODB ?= $(CHIP_DIR)/3_place.odb
.PHONY: utilisation
utilisation: $(UTIL_EDI_ODB) $(UTIL_CHIP_ODB)
	CHIP_ODB=$(UTIL_CHIP_ODB) EDI_ODB=$(UTIL_EDI_ODB) openroad -exit -no_init scripts/utilisation.tcl

# both levels from the sources to GDS, sign-off at each, and the project's own checks;
# RELEASE=1 makes each level's sign-off its release run
RELEASE ?= 0
.PHONY: signoff
signoff:
	THREADS=$(THREADS) EDI_THREADS=$(EDI_THREADS) RELEASE=$(RELEASE) scripts/signoff_all.sh

# four-state reset check in Icarus: no output unknown after rst_n
.PHONY: reset-x
reset-x:
	scripts/reset_x_check.sh
