# The kit's antenna deck in its stricter form on the chip's final GDS (scripts/strict_antenna.sh); it
# reads the GDS as it stands and builds nothing. About three hours on one thread.
STRICT_GDS ?= $(CHIP_DIR)/6_final.gds
STRICT_TOP ?= almere_dei
STRICT_DIR ?= build/strict_antenna

.PHONY: strict-antenna
strict-antenna:
	scripts/strict_antenna.sh $(STRICT_GDS) $(STRICT_TOP) $(STRICT_DIR)
