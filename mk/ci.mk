# Continuous integration: the README's test command
CI_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: ci ci-flow signoff-bench signoff-early
ci-flow: check-floorplan check-floorplan-test

# Equivalence of the stitched, globally placed netlist with the RTL
# Both sides lose the scan outputs, and scan_en and test_mode are held low, so the proof covers functional mode.
EQUIV_BUILD := build/equiv
EQUIV_NETLIST := $(EQUIV_BUILD)/scan_stitch_functional.v
export EQUIV_CLOCKS := $(shell python3 -c 'import json; print(" ".join(c["port"] for c in json.load(open("$(DESIGN)"))["clocks"]))')
export EQUIV_HOLD := scan_en=0 test_mode=0
export EQUIV_DROP_PORTS := scan_out

.PHONY: ci-equiv ci-equiv-test ci-equiv-refute-test ci-equiv-no-pass-test
$(EQUIV_NETLIST): $(BUILD)/scan_stitch.odb flow/write_netlist.tcl
	@mkdir -p $(EQUIV_BUILD)
	NETLIST_FILE=$(EQUIV_BUILD)/scan_stitch.v FUNCTIONAL_NETLIST_FILE=$@ $(LAYOUT) flow/write_netlist.tcl \
	  > $(EQUIV_BUILD)/write_netlist.log 2>&1 || (grep -h "FLOW FAIL\|rror" $(EQUIV_BUILD)/write_netlist.log | tail -20; exit 1)

ci-equiv: $(EQUIV_NETLIST)
	@$(EQUIVALENCE) $(EQUIV_BUILD)/proof $(EQUIV_NETLIST)

ci-equiv-test: ci-equiv-refute-test ci-equiv-no-pass-test

# The proof must refute the netlist with one gate of the AHB read data changed, by a trace to ahb_hrdata[0].
ci-equiv-refute-test: $(EQUIV_NETLIST)
	@python3 tests/cases/equiv/change_gate.py $(EQUIV_NETLIST) "u_regs.read_data[0]" $(EQUIV_BUILD)/read_data_gate.v
	@EQUIV_EXPECT_POINT="ahb_hrdata[0]" $(EQUIVALENCE_MUST_REFUTE) $(EQUIV_BUILD)/read_data_gate $(EQUIV_BUILD)/read_data_gate.v

# The proof must not pass the netlist with the first AND gate made an OR. That gate feeds a lane's pipeline
# register many cycles from any port, and the proof ends undecided within its minute, so this case shows only that
# a wrong netlist is never passed.
ci-equiv-no-pass-test: $(EQUIV_NETLIST)
	@sed -f tests/cases/equiv/and_to_or.sed $(EQUIV_NETLIST) > $(EQUIV_BUILD)/and_to_or.v
	@if cmp -s $(EQUIV_NETLIST) $(EQUIV_BUILD)/and_to_or.v; then echo "and_to_or.sed changed no gate"; exit 1; fi
	@$(EQUIVALENCE_MUST_NOT_PASS) $(EQUIV_BUILD)/and_to_or $(EQUIV_BUILD)/and_to_or.v

signoff-bench:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_CHECKS) --out build/signoff-ci

signoff-early: $(BUILD)/scan_stitch.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/scan_stitch.def --out build/signoff-early

# The continuous-integration run, the README's test command
ci: test-model sec signoff-bench ci-flow ci-equiv ci-equiv-test signoff-early

