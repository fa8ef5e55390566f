# Four-state reset and scan shift simulations of nlc

VERIF_BUILD := build/verif
SCAN_ODB ?= $(BUILD_DIR)/place.odb
SCAN_CHAIN_FILE ?= $(BUILD_DIR)/scan_chains.txt

.PHONY: fourstate fourstate-bad scan-shift scan-shift-bad

# Four-state simulation of the RTL
fourstate:
	python3 tests/fourstate/run_fourstate.py --build $(VERIF_BUILD)/fourstate

# A copy of the RTL without one reset must fail on that output
fourstate-bad:
	rm -rf $(VERIF_BUILD)/fourstate_bad
	mkdir -p $(VERIF_BUILD)/fourstate_bad
	cp -r rtl $(VERIF_BUILD)/fourstate_bad/rtl
	sed -i -f tests/cases/fourstate_bad/nlc_regs.sed $(VERIF_BUILD)/fourstate_bad/rtl/nlc_regs.sv
	! cmp -s rtl/nlc_regs.sv $(VERIF_BUILD)/fourstate_bad/rtl/nlc_regs.sv
	! python3 tests/fourstate/run_fourstate.py --rtl $(VERIF_BUILD)/fourstate_bad/rtl \
	  --build $(VERIF_BUILD)/fourstate_bad > $(VERIF_BUILD)/fourstate_bad/run.log 2>&1
	grep -q "^$$(cat tests/cases/fourstate_bad/expected.txt) " $(VERIF_BUILD)/fourstate_bad/run.log
	grep -E "^(unknown|FOURSTATE)" $(VERIF_BUILD)/fourstate_bad/run.log | sed -n '1p;$$p'

# Scan shift through every chain of the placed netlist
scan-shift: $(SCAN_ODB)
	python3 tests/scan/run_scan.py --odb $(SCAN_ODB) --chains $(SCAN_CHAIN_FILE) --build $(VERIF_BUILD)/scan

# A chain cut short in the netlist and two flops swapped in the listing must
# fail on exactly those chains
scan-shift-bad: $(SCAN_ODB)
	rm -rf $(VERIF_BUILD)/scan_bad
	mkdir -p $(VERIF_BUILD)/scan_bad
	awk -f tests/cases/scan_bad/swap_flops.awk $(SCAN_CHAIN_FILE) > $(VERIF_BUILD)/scan_bad/scan_chains.txt
	! python3 tests/scan/run_scan.py --odb $(SCAN_ODB) --chains $(VERIF_BUILD)/scan_bad/scan_chains.txt \
	  --edit tests/cases/scan_bad/skip_flop.tcl --build $(VERIF_BUILD)/scan_bad > $(VERIF_BUILD)/scan_bad/run.log 2>&1
	grep " flops, " $(VERIF_BUILD)/scan_bad/run.log | grep -v " 0 wrong, 0 flop states wrong$$" \
	  | cut -d: -f1 | diff - tests/cases/scan_bad/expected_failures.txt
	grep -E "^chain  [35]: .* flops,|^SCAN" $(VERIF_BUILD)/scan_bad/run.log
