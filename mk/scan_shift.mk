# Scan shift simulation of the eight chains, chip and partition netlists together
CHIP_NETLIST ?= $(CHIP_DIR)/6_final.v
EDI_NETLIST ?= $(EDI_BUILD)/6_final.v
SCAN_THREADS ?= 2

.PHONY: scan-shift
scan-shift:
	THREADS=$(SCAN_THREADS) scripts/scan_shift.sh $(CHIP_NETLIST) $(EDI_NETLIST)
