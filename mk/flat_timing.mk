# Flat timing of both levels in OpenSTA, and core_clk insertion and skew from it

FLAT_EDI_NETLIST ?= build/dei_edi/6_final.v
FLAT_CHIP_NETLIST ?= build/almere_dei/6_final.v
FLAT_DIR ?= build/flat_timing
FLAT_THREADS ?= 2
FLAT_CLOCKS ?= propagated
FLAT_PATHS ?= 10

# Parasitics from each level's sign-off run. FLAT_SPEF=no times without them, and every figure is then an estimate.
FLAT_SPEF ?= yes
EDI_SPEF_SLOW ?= build/signoff/dei_edi/parasitics/slow_1p08V_125C.spef
EDI_SPEF_FAST ?= build/signoff/dei_edi/parasitics/fast_1p32V_m40C.spef
CHIP_SPEF_SLOW ?= build/signoff/almere_dei/parasitics/slow_1p08V_125C.spef
CHIP_SPEF_FAST ?= build/signoff/almere_dei/parasitics/fast_1p32V_m40C.spef

# The plan's insertion target over the functional sinks, within the requirements' 3.5 ns
CLOCK_INSERTION_MAX_NS ?= 3.0
CLOCK_SKEW_MAX_NS ?= 0.6

# Hold margin that flat timing asks for (0 on the flow platform's Liberty)
FLAT_CELLS ?= platform
FLAT_HOLD_MIN_NS ?= 0.0

FLAT_ENV = FLAT_EDI_NETLIST=$(FLAT_EDI_NETLIST) FLAT_CHIP_NETLIST=$(FLAT_CHIP_NETLIST) FLAT_DIR=$(FLAT_DIR) \
  FLAT_CLOCKS=$(FLAT_CLOCKS) FLAT_PATHS=$(FLAT_PATHS) FLAT_CELLS=$(FLAT_CELLS) FLAT_HOLD_MIN_NS=$(FLAT_HOLD_MIN_NS)
ifneq ($(FLAT_SPEF),no)
FLAT_ENV += EDI_SPEF_SLOW=$(EDI_SPEF_SLOW) EDI_SPEF_FAST=$(EDI_SPEF_FAST) \
  CHIP_SPEF_SLOW=$(CHIP_SPEF_SLOW) CHIP_SPEF_FAST=$(CHIP_SPEF_FAST)
endif
FLAT_STA = sta -no_init -exit -threads $(FLAT_THREADS)

.PHONY: flat-timing flat-timing-kit clock-insertion reset-arrival

# every mode and corner is timed before the verdict, each in its own session
flat-timing:
	@mkdir -p $(FLAT_DIR)
	@failed=0; \
	for mode in func shift; do \
	  for corner in slow fast; do \
	    log=$(FLAT_DIR)/$${mode}_$$corner.log; \
	    $(FLAT_ENV) FLAT_MODE=$$mode FLAT_CORNER=$$corner $(FLAT_STA) scripts/flat_timing.tcl > $$log 2>&1; \
	    status=$$?; \
	    grep '^FLAT' $$log; \
	    if [ $$status -ne 0 ]; then \
	      failed=1; \
	      grep -Eq "^FLAT ($$mode $$corner FAIL|ERROR)" $$log || { echo "FLAT $$mode $$corner did not finish:"; tail -5 $$log; }; \
	    fi; \
	  done; \
	done; \
	exit $$failed

# The same on the kit's standard-cell Liberty revision 0.1.4, with 30 ps of hold in every mode and corner
flat-timing-kit:
	@$(MAKE) --no-print-directory flat-timing FLAT_CELLS=kit FLAT_HOLD_MIN_NS=0.030 FLAT_DIR=$(FLAT_DIR)_kit

clock-insertion:
	@mkdir -p $(FLAT_DIR)
	@$(FLAT_ENV) CLOCK_INSERTION_MAX_NS=$(CLOCK_INSERTION_MAX_NS) CLOCK_SKEW_MAX_NS=$(CLOCK_SKEW_MAX_NS) \
	  $(FLAT_STA) scripts/clock_insertion.tcl > $(FLAT_DIR)/clock_insertion.log 2>&1; \
	status=$$?; \
	grep '^CLOCK' $(FLAT_DIR)/clock_insertion.log; \
	if [ $$status -ne 0 ] && ! grep -Eq '^CLOCK (FAIL|ERROR)' $(FLAT_DIR)/clock_insertion.log; then \
	  echo "CLOCK did not finish:"; tail -5 $(FLAT_DIR)/clock_insertion.log; \
	fi; \
	exit $$status

# rst_n's latest arrival in scan shift at the slow corner, flat, against the revision's 7.70 ns
RESET_ARRIVAL_MAX_NS ?= 7.70
.PHONY: reset-arrival
reset-arrival:
	@mkdir -p $(FLAT_DIR)
	@$(FLAT_ENV) RESET_ARRIVAL_MAX_NS=$(RESET_ARRIVAL_MAX_NS) \
	  $(FLAT_STA) scripts/reset_arrival.tcl > $(FLAT_DIR)/reset_arrival.log 2>&1; \
	status=$$?; \
	grep '^RESET' $(FLAT_DIR)/reset_arrival.log; \
	if [ $$status -ne 0 ] && ! grep -Eq '^RESET (FAIL|ERROR)' $(FLAT_DIR)/reset_arrival.log; then \
	  echo "RESET did not finish:"; tail -5 $(FLAT_DIR)/reset_arrival.log; \
	fi; \
	exit $$status
