# Continuous integration: the README's test command
CI_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: ci ci-flow signoff-bench signoff-early
ci-flow: check-floorplan check-floorplan-test

# Equivalence of the stitched, globally placed netlist with the RTL
# Both sides lose the scan outputs, and scan_en and test_mode are held low, so the proof covers functional mode.
EQUIV_BUILD := $(if $(filter fast spare lp,$(GRADE)),$(BUILD)/equiv,build/equiv)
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
	signoff run $(SIGNOFF_CONFIG) --only $(CI_CHECKS) -j $(THREADS) --out build/signoff-ci

signoff-early: $(BUILD)/scan_stitch.odb
	signoff run $(SIGNOFF_CONFIG) $(if $(filter spare lp,$(GRADE)),-D variant=$(GRADE)) --early $(BUILD)/scan_stitch.def -j $(THREADS) \
	  --out build/signoff-early$(if $(filter fast spare lp,$(GRADE)),-$(GRADE))

# The 1 GHz grade through global placement, with its floorplan and pin checks and early sign-off, then the
# power-recovered base with its clock gates and spares through global placement, with its floorplan check, the
# proof of its netlist and early sign-off. The ECO-ready base runs the same scripts and is left to make signoff.
.PHONY: ci-grade-flow ci-lp-flow
ci-grade-flow:
	@$(MAKE) --no-print-directory GRADE=fast check-floorplan check-pins-test signoff-early

ci-lp-flow:
	@$(MAKE) --no-print-directory GRADE=lp check-floorplan ci-equiv signoff-early

# Parts of the run, side by side
# Their threads add up to 15: sec runs its three proofs at once with one thread each, the sign-off checks, the
# layout and the 1 GHz grade's layout take four each. The model tests take one thread for about two seconds,
# before sec starts. The reset bench and its bad input follow the sign-off checks and build with four threads,
# about 20 s each, and then the sort bench and its three bad copies, about 15 s together.
CI_LOGS := build/ci
ci_steps_proofs := test-model signoff-summary-test handoff-records-open-test release-bars-test own-check-test sec
ci_steps_signoff := signoff-bench reset-gate-bench reset-gate-test sort-bench sort-bench-test
ci_steps_layout := ci-flow ci-equiv ci-equiv-test signoff-early
ci_steps_grade := ci-grade-flow ci-lp-flow
ci_threads_proofs := 3
ci_threads_signoff := 4
ci_threads_layout := 4
ci_threads_grade := 4

# Each part runs in a make of its own with MAKEFLAGS cleared, so that it leaves the job server of the parts and
# runs its steps one at a time. It goes on past a failed step, and its log is printed whole when it ends.
.PHONY: ci-proofs ci-signoff ci-layout ci-grade
ci-proofs ci-signoff ci-layout ci-grade: ci-%:
	@mkdir -p $(CI_LOGS)
	@start=$$(date +%s); \
	  MAKEFLAGS= $(MAKE) --no-print-directory --keep-going THREADS=$(ci_threads_$*) $(ci_steps_$*) \
	    > $(CI_LOGS)/$*.log 2>&1; \
	  status=$$?; seconds=$$(( $$(date +%s) - start )); \
	  if [ $$status -eq 0 ]; then verdict=PASS; else verdict=FAIL; fi; \
	  echo "CI $* $$verdict in $$(( seconds / 60 )) min $$(( seconds % 60 )) s ($(ci_steps_$*))" > $(CI_LOGS)/$*.status
	@echo "==== $*: $(ci_steps_$*)"; cat $(CI_LOGS)/$*.log $(CI_LOGS)/$*.status; grep -q " PASS in " $(CI_LOGS)/$*.status

# The continuous-integration run, the README's test command
# Every part runs to its end when another fails, and the run fails when any part does.
ci:
	@rm -rf $(CI_LOGS)
	@$(MAKE) --no-print-directory --keep-going --jobs=4 --output-sync=target ci-proofs ci-signoff ci-layout ci-grade; \
	  status=$$?; echo "==== summary"; cat $(CI_LOGS)/*.status; exit $$status
