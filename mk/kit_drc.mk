# The kit's layout rules that sign-off leaves out on a die of this size, on each chip GDS as it stands
# (scripts/kit_drc.sh); builds nothing. kit-drc-selftest runs the same script on small layouts drawn to
# break GFil.j and TM2.bR (scripts/kit_drc_cases.py) and on a clean one, and wants exit 1, 1 and 0.
KIT_DRC_DIR ?= build/kit_drc

.PHONY: kit-drc kit-drc-eco kit-drc-selftest
kit-drc:
	scripts/kit_drc.sh $(CHIP_DIR)/6_final.gds almere_dei $(KIT_DRC_DIR)/almere_dei $(THREADS)

kit-drc-eco:
	scripts/kit_drc.sh $(ECO_DIR)/6_final.gds almere_dei $(KIT_DRC_DIR)/almere_dei_eco $(THREADS)

kit-drc-selftest:
	@set -u; dir=$(KIT_DRC_DIR)/selftest; rm -rf $$dir; mkdir -p $$dir; \
	klayout -b -r scripts/kit_drc_cases.py -rd folder=$$dir || exit 2; \
	for case in gfil_end_cap:1 tm2_wide_space:1 clean:0; do \
	  name=$${case%:*}; want=$${case#*:}; \
	  scripts/kit_drc.sh $$dir/$$name.gds TOP $$dir/$$name 1 > $$dir/$$name.txt 2>&1; got=$$?; \
	  grep '^KIT_DRC' $$dir/$$name.txt | sed "s/^/$$name: /"; \
	  if [ $$got -ne $$want ]; then echo "KIT_DRC SELFTEST FAIL $$name exited $$got, wanted $$want"; exit 1; fi; \
	done; \
	grep -q 'rule/GFil.j: 4 of' $$dir/gfil_end_cap.txt || { echo "KIT_DRC SELFTEST FAIL GFil.j not found four times"; exit 1; }; \
	grep -q 'rule/TM2.bR: 3 of' $$dir/tm2_wide_space.txt || { echo "KIT_DRC SELFTEST FAIL TM2.bR not found three times"; exit 1; }; \
	echo "KIT_DRC SELFTEST PASS"
