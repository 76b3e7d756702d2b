# Spare clusters and REVISION bits of the routed levels, listed from their databases and held to the
# specification's cluster contents (scripts/spare_list.tcl, scripts/spare_check.py)
SPARE_LIST = SPARE_ODB=$(1)/6_final.odb SPARE_LIST=$(1)/reports/spares.txt openroad -exit -no_init scripts/spare_list.tcl \
  > $(1)/logs/spare_list.log 2>&1 || { tail -5 $(1)/logs/spare_list.log; exit 1; }

.PHONY: spare-list spare-list-eco
spare-list: $(EDI_BUILD)/6_final.odb $(CHIP_DIR)/6_final.odb
	$(call SPARE_LIST,$(EDI_BUILD))
	python3 scripts/spare_check.py $(EDI_BUILD)/reports/spares.txt 16
	$(call SPARE_LIST,$(CHIP_DIR))
	python3 scripts/spare_check.py $(CHIP_DIR)/reports/spares.txt 10 --revision 0x30

spare-list-eco: $(ECO_DIR)/6_final.odb
	$(call SPARE_LIST,$(ECO_DIR))
	python3 scripts/spare_check.py $(ECO_DIR)/reports/spares.txt 10 --revision 0x31
