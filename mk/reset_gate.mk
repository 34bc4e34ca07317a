# Core reset in mid-output through the register banks, on the RTL and on a final netlist

RESET_GATE := build/reset_gate
RESET_GATE_RUN := python3 tb/reset_gate/run_reset_gate.py
# The power-recovered layout's netlist once it exists, else the ECO-ready base's
NETLIST ?= $(firstword $(wildcard build/lp/final.v) build/spare/final.v)
reset_gate_name = $(subst /,-,$(patsubst build/%,%,$(patsubst build/reset_gate/%,%,$(patsubst %.json,%,$(1)))))

.PHONY: reset-gate-bench reset-gate-configs reset-gate-netlist reset-gate-test

reset-gate-bench:
	$(RESET_GATE_RUN) rtl --design $(DESIGN) --build $(RESET_GATE)/rtl/$(call reset_gate_name,$(DESIGN))

# Every configuration's RTL: the base and 1 GHz grade from their descriptions, the patched revisions from copies
# made here, so that no other build folder is touched
reset-gate-configs:
	python3 scripts/eco_design.py --out $(RESET_GATE)/eco
	python3 scripts/eco_design.py --patch eco/low_power.patch --revision '' --out $(RESET_GATE)/lp
	python3 scripts/eco_design.py --design $(RESET_GATE)/lp/design.json --patch eco/low_power.patch \
	  --patch eco/edge_order.patch --out $(RESET_GATE)/lp_eco
	@status=0; for design in design.json design_fast.json $(RESET_GATE)/eco/design.json \
	    $(RESET_GATE)/lp/design.json $(RESET_GATE)/lp_eco/design.json; do \
	  echo "$$design"; \
	  $(RESET_GATE_RUN) rtl --design $$design --build $(RESET_GATE)/rtl/$$(echo $$design | sed 's|^build/reset_gate/||; s|^build/||; s|\.json$$||; s|/|-|g') \
	    || status=1; \
	done; exit $$status

reset-gate-netlist:
	$(RESET_GATE_RUN) netlist --netlist $(NETLIST) --cell-models $(PLATFORM_DIR)/verilog/stdcell \
	  --build $(RESET_GATE)/netlist/$(call reset_gate_name,$(patsubst %/final.v,%,$(NETLIST)))

# The bench must fail on the power-recovered RTL with the end record's count register clocked on a take alone,
# and in the run with a full output buffer on that count
RESET_GATE_MUTANT := $(RESET_GATE)/mutant
reset-gate-test:
	@python3 scripts/eco_design.py --patch eco/low_power.patch --revision '' --out $(RESET_GATE)/lp > /dev/null
	@python3 tests/cases/reset_gate/gate_records_on_take.py $(RESET_GATE)/lp/design.json $(RESET_GATE_MUTANT)
	@if $(RESET_GATE_RUN) rtl --design $(RESET_GATE_MUTANT)/design.json --build $(RESET_GATE_MUTANT)/bench \
	    > $(RESET_GATE_MUTANT)/bench.log 2>&1; then \
	  echo "the reset bench passed a count register without reset"; exit 1; \
	fi
	@grep -h "^BENCH FAIL: [a-z0-9 ]*: end record of .* counts" $(RESET_GATE_MUTANT)/bench/*.log | head -6
	@grep -q "^BENCH FAIL: full: end record of .* counts" $(RESET_GATE_MUTANT)/bench/test-reset_gate_seed-1.log
	@echo "the reset bench refuses a count register clocked on a take alone: as expected"
