# Late change: the frozen RTL and bench with the patches of eco/ applied in the order listed, and their design JSON

ECO_RTL_DIR ?= build/eco
ECO_SRC ?= $(ECO_RTL_DIR)/src
ECO_PATCHES = eco/late_change.patch eco/bench_invariants.patch

.PHONY: eco-rtl
eco-rtl: $(ECO_RTL_DIR)/design.json

# The copy is made afresh, so a patch that no longer applies to the frozen sources stops the rule.
$(ECO_RTL_DIR)/design.json: $(ECO_PATCHES) scripts/design_json.py $(wildcard rtl/*.sv rtl/edi/*.sv tb/*.sv tb/runs.txt)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for file in $(ECO_PATCHES); do patch -p1 --batch --forward -d $(ECO_SRC) < $$file || exit 1; done
	python3 scripts/design_json.py --source $(ECO_SRC) --out $@

# The width runs with the history controller's access trace, on the patched sources
.PHONY: history-runs
history-runs: $(ECO_RTL_DIR)/design.json
	scripts/history_runs.sh $(ECO_SRC)
