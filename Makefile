# Ocarina-FRC build

BUILD := build/flow
DESIGN ?= design.json
FIGURES := doc/figures

# The kit's folder: the one place that names it. Every script and tool step reads it from the environment.
export PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7

include tools/flow.mk

design = $(shell python3 -c 'import json,sys; d=json.load(open("$(DESIGN)")); v=d.get("$(1)") or []; print(" ".join(v) if isinstance(v,list) else v)')
DESIGN_TOP := $(call design,top)
DESIGN_FILES := $(call design,files)
export DESIGN_TOP DESIGN_FILES
export DESIGN_INC := $(call design,inc)
export DESIGN_DEFINES := $(call design,defines)
export FLOW_BUILD := $(BUILD)
export SDC := constraints/func.sdc
export SYNTH_OUT := $(BUILD)
export SYNTH_REPORTS := $(BUILD)/reports

LAYOUT_COMMON := flow/config flow/setup.tcl constraints/func.sdc

.PHONY: all synth floorplan place check-floorplan check-floorplan-test check-placement picture clean FORCE
all: place

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/pdn.odb
place: $(BUILD)/detail_place.odb

# Each stage reruns only when the content of its inputs changes: its stamp file is rewritten only then.
# A third argument adds settings that live in no file of their own.
define content_stamp
$(BUILD)/stamps/$(1).sha: FORCE $(filter $(BUILD)/%,$(2))
	@mkdir -p $$(@D)
	@{ echo "$(3)"; sha256sum $(2); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# Synthesis
$(eval $(call content_stamp,synth,$(DESIGN_FILES) tools/synth.tcl constraints/func.sdc,$(DESIGN_TOP) $(DESIGN_INC) $(DESIGN_DEFINES)))
$(BUILD)/synth.v: $(BUILD)/stamps/synth.sha
	@mkdir -p $(BUILD)/logs
	/usr/bin/time -f "synth %e s %M kB" -o $(BUILD)/logs/synth.time $(SYNTHESIZE) > $(BUILD)/logs/synth.log 2>&1 \
	  || (tail -30 $(BUILD)/logs/synth.log; exit 1)

# Layout stages, each from the database of the one before
define layout_stage
$(eval $(call content_stamp,$(1),$(2) flow/$(1).tcl $(LAYOUT_COMMON)))
$(BUILD)/$(1).odb: $(BUILD)/stamps/$(1).sha
	@mkdir -p $(BUILD)/logs
	/usr/bin/time -f "$(1) %e s %M kB" -o $(BUILD)/logs/$(1).time $(LAYOUT) flow/$(1).tcl > $(BUILD)/logs/$(1).log 2>&1 \
	  || (grep -h "FLOW FAIL\|rror" $(BUILD)/logs/$(1).log | tail -20; exit 1)
endef
$(eval $(call layout_stage,floorplan,$(BUILD)/synth.v))
$(eval $(call layout_stage,pdn,$(BUILD)/floorplan.odb))
$(eval $(call layout_stage,scan_swap,$(BUILD)/pdn.odb))
$(eval $(call layout_stage,place,$(BUILD)/scan_swap.odb))
$(eval $(call layout_stage,scan_stitch,$(BUILD)/place.odb))
$(eval $(call layout_stage,detail_place,$(BUILD)/scan_stitch.odb))

# Floorplan and scan targets on the globally placed, stitched design
CHECK_FLOORPLAN = openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
check-floorplan: $(BUILD)/scan_stitch.odb
	CHECK_DEF=$(BUILD)/scan_stitch.def $(CHECK_FLOORPLAN)

# The check must fail on a settings file that routes signals on M8.
check-floorplan-test: $(BUILD)/scan_stitch.odb
	@if CHECK_DEF=$(BUILD)/scan_stitch.def CHECK_SETTINGS=tests/cases/floorplan_check/signal_on_m8.tcl \
	    $(CHECK_FLOORPLAN) > $(BUILD)/logs/check_floorplan_test.log 2>&1; then \
	  echo "check_floorplan passed a settings file with signals on M8"; exit 1; \
	fi
	@grep -q "MISS routing layers" $(BUILD)/logs/check_floorplan_test.log
	@echo "check_floorplan refuses signals on M8: as expected"

# The same targets after legalization, with cells held clear of the macro halos too
check-placement: $(BUILD)/detail_place.odb
	CHECK_DEF=$(BUILD)/detail_place.def CHECK_LEGALIZED=1 $(CHECK_FLOORPLAN)

# Placement picture
picture: $(BUILD)/detail_place.odb
	@mkdir -p $(FIGURES)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/detail_place.def PICTURE_PNG=$(FIGURES)/placement.png \
	  openroad -no_init -no_splash -exit scripts/placement_picture.tcl

clean:
	rm -rf $(BUILD)

# Verification
SIGNOFF_CONFIG := signoff/ocarina_frc.toml

.PHONY: test-model sec bench
test-model:
	python3 -m pytest -q tests/test_model.py

sec:
	python3 scripts/sec.py

bench:
	python3 scripts/run_bench.py

# ECO revision: the patch applied to a copy of the RTL, and its testbench runs
.PHONY: eco-rtl eco-bench
eco-rtl:
	python3 scripts/eco_design.py

eco-bench: eco-rtl
	python3 scripts/run_bench.py --design build/eco/design.json --build build/eco/bench

# Clock tree, routing and GDS, each stage from the database of the one before
.PHONY: cts route gds check-clock check-clock-test layout-picture
cts: $(BUILD)/cts.odb
route: $(BUILD)/detail_route.odb
gds: $(BUILD)/final.gds

$(eval $(call layout_stage,cts,$(BUILD)/detail_place.odb $(wildcard $(LAYOUT_HOOKS)/*.tcl)))
$(eval $(call layout_stage,global_route,$(BUILD)/cts.odb))
$(eval $(call layout_stage,detail_route,$(BUILD)/global_route.odb))
$(eval $(call layout_stage,final,$(BUILD)/detail_route.odb))

# The routed DEF merged with the kit's cell layouts. The SRAMs have no layout in the kit and stay black boxes.
GDS_LEFS := $(TECH_LEF) $(foreach flavor,L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) $(MACRO_LEFS)
GDS_CELLS := $(foreach flavor,L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)
$(BUILD)/final.gds: $(BUILD)/final.odb scripts/def2gds.py
	klayout -zz -rd def_file=$(BUILD)/final.def -rd gds_file=$@ -rd top=$(DESIGN_TOP) \
	  -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd "lef_files=$(GDS_LEFS)" -rd "cell_gds=$(GDS_CELLS)" \
	  -rd "allow_empty=fakeram.*" -r scripts/def2gds.py > $(BUILD)/logs/gds.log 2>&1 \
	  || (tail -20 $(BUILD)/logs/gds.log; exit 1)

# Clock insertion delay and skew at every register and macro clock pin, at both corners
CHECK_CLOCK = openroad -no_init -no_splash -threads $(THREADS) -exit scripts/clock_check.tcl
CLOCK_SUMMARY = grep -E "^(PASS|MISS|CLOCK CHECK)|sinks, insertion"
check-clock: $(BUILD)/final.odb
	@CLOCK_DEF=$(BUILD)/final.def $(CHECK_CLOCK) > $(BUILD)/logs/check_clock.log 2>&1; status=$$?; \
	  $(CLOCK_SUMMARY) $(BUILD)/logs/check_clock.log; exit $$status

# The check must fail where the limits lie below what the tree measures.
check-clock-test: $(BUILD)/cts.odb
	@if CLOCK_DEF=$(BUILD)/cts.def CLOCK_LIMITS=tests/cases/clock_check/tight_limits.tcl \
	    $(CHECK_CLOCK) > $(BUILD)/logs/check_clock_test.log 2>&1; then \
	  echo "clock_check passed limits below the measured tree"; exit 1; \
	fi
	@$(CLOCK_SUMMARY) $(BUILD)/logs/check_clock_test.log
	@grep -q "MISS core_clk insertion" $(BUILD)/logs/check_clock_test.log
	@grep -q "MISS core_clk skew" $(BUILD)/logs/check_clock_test.log
	@echo "clock_check refuses a tree over its limits: as expected"

# Picture of the routed layout
layout-picture: $(BUILD)/final.odb
	@mkdir -p $(FIGURES)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/final.def PICTURE_PNG=$(FIGURES)/layout.png \
	  openroad -no_init -no_splash -exit scripts/layout_picture.tcl

# SLVT share of the routed block's cells
CHECK_VT = openroad -no_init -no_splash -exit scripts/check_vt.tcl
.PHONY: check-vt check-vt-test
check-vt: $(BUILD)/final.odb
	@CHECK_DEF=$(BUILD)/final.def $(CHECK_VT) > $(BUILD)/logs/check_vt.log 2>&1; status=$$?; \
	  grep -E "^(PASS|MISS|VT CHECK)|^Cells" $(BUILD)/logs/check_vt.log; exit $$status

# The check must fail under a limit below the layout's share.
check-vt-test: $(BUILD)/final.odb
	@if CHECK_DEF=$(BUILD)/final.def CHECK_SETTINGS=tests/cases/vt_check/low_limit.tcl \
	    $(CHECK_VT) > $(BUILD)/logs/check_vt_test.log 2>&1; then \
	  echo "check_vt passed a limit below the layout's share"; exit 1; \
	fi
	@grep -q "^MISS SLVT share" $(BUILD)/logs/check_vt_test.log
	@echo "check_vt refuses a share over its limit: as expected"

# Bump feed points of the IR check, taken from the routed DEF. The sign-off reads the committed copy, which must
# match what the layout gives.
.PHONY: power-sources
power-sources: $(BUILD)/final.odb
	python3 scripts/bump_sources.py $(BUILD)/final.def $(BUILD)/power_sources.toml
	@cmp -s $(BUILD)/power_sources.toml signoff/power_sources.toml \
	  || (echo "signoff/power_sources.toml differs from $(BUILD)/power_sources.toml: copy it over"; exit 1)

# Whole sign-off of the base revision, with the project's own layout and netlist checks
.PHONY: signoff
signoff: gds power-sources check-placement check-vt check-clock check-scan check-reset
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --out build/signoff/ocarina_frc-base

# Gate-level checks of the final netlist: a shift through every scan chain and a four-state reset
NETSIM := build/netsim
NETSIM_NETLIST ?= $(BUILD)/final.v
NETSIM_CHAINS ?= $(BUILD)/reports/scan_chains.txt
NETLIST_CHECKS = python3 scripts/netlist_checks.py --cell-models $(PLATFORM_DIR)/verilog/stdcell

.PHONY: check-scan check-scan-test check-reset check-reset-test
check-scan: $(BUILD)/final.odb
	@$(NETLIST_CHECKS) scan --netlist $(NETSIM_NETLIST) --chains $(NETSIM_CHAINS) --build $(NETSIM)/scan

# The check must fail on a chain with two registers in each other's place, and on a chain with a cut link.
check-scan-test: $(BUILD)/final.odb
	@mkdir -p $(NETSIM)/scan_test
	@for mode in reorder cut; do \
	  python3 tests/cases/scan_check/mutate_chain.py $$mode $(NETSIM_NETLIST) $(NETSIM_CHAINS) \
	    $(NETSIM)/scan_test/$$mode.v || exit 1; \
	  if $(NETLIST_CHECKS) scan --netlist $(NETSIM)/scan_test/$$mode.v --chains $(NETSIM_CHAINS) \
	      --build $(NETSIM)/scan_test/$$mode > $(NETSIM)/scan_test/$$mode.log 2>&1; then \
	    echo "the scan check passed a netlist with a $$mode chain"; exit 1; \
	  fi; \
	  grep -E "^chain .*MISS|^SCAN FAIL: [0-9]" $(NETSIM)/scan_test/$$mode.log; \
	  grep "^  MISS" $(NETSIM)/scan_test/$$mode.log | head -2; \
	done
	@grep -q "MISS chain 5 register 700 " $(NETSIM)/scan_test/reorder.log
	@grep -q "MISS chain 9 scan_out" $(NETSIM)/scan_test/cut.log
	@test $$(grep -c "MISS$$" $(NETSIM)/scan_test/reorder.log) -eq 1 -a $$(grep -c "MISS$$" $(NETSIM)/scan_test/cut.log) -eq 1
	@echo "the scan check refuses a reordered chain and a cut chain: as expected"

check-reset: $(BUILD)/final.odb
	@$(NETLIST_CHECKS) reset --netlist $(NETSIM_NETLIST) --build $(NETSIM)/reset

# The check must fail on a trap_valid register that ignores reset, and on a run without a fabric reset.
check-reset-test: $(BUILD)/final.odb
	@mkdir -p $(NETSIM)/reset_test
	@python3 tests/cases/reset_check/hold_trap_valid.py $(NETSIM_NETLIST) $(NETSIM)/reset_test/hold_trap_valid.v
	@if $(NETLIST_CHECKS) reset --netlist $(NETSIM)/reset_test/hold_trap_valid.v \
	    --build $(NETSIM)/reset_test/hold_trap_valid > $(NETSIM)/reset_test/hold_trap_valid.log 2>&1; then \
	  echo "the reset check passed a trap_valid register without reset"; exit 1; \
	fi
	@if $(NETLIST_CHECKS) reset --netlist $(NETSIM_NETLIST) --build $(NETSIM)/reset_test/no_fabric_reset \
	    --plusargs +fabric_reset_cycles=0 > $(NETSIM)/reset_test/no_fabric_reset.log 2>&1; then \
	  echo "the reset check passed a run without a fabric reset"; exit 1; \
	fi
	@grep -E "^MISS [a-z_ ]+ =|^RESET FAIL: [0-9]" $(NETSIM)/reset_test/*.log
	@grep -q "MISS trap_valid = x" $(NETSIM)/reset_test/hold_trap_valid.log
	@grep -q "MISS ahb_irq = x" $(NETSIM)/reset_test/no_fabric_reset.log
	@echo "the reset check refuses a register without reset and a missing fabric reset: as expected"

# ECO revision on the routed base
# The patched RTL is synthesized with the same script, for the next-state cones of its new registers. The
# layout stages start from the base's final database, which ECO_BASE may move to a copy, and write only into
# build/eco.
ECO := build/eco
ECO_BASE ?= $(BUILD)
ECO_LAYOUT = env FLOW_BUILD=$(ECO) ECO_BASE=$(ECO_BASE) $(LAYOUT)
eco_design = $(shell python3 -c 'import json; v=json.load(open("$(ECO)/design.json")).get("$(1)") or []; print(" ".join(v) if isinstance(v,list) else v)')

.PHONY: eco-synth eco-layout eco-equiv eco-check eco-check-test
eco-synth: $(ECO)/synth.v
eco-layout: $(ECO)/final.gds

$(ECO)/stamps/synth.sha: eco-rtl tools/synth.tcl constraints/func.sdc
	@mkdir -p $(@D)
	@{ echo "$(DESIGN_TOP)"; sha256sum $(call eco_design,files) tools/synth.tcl constraints/func.sdc; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO)/synth.v: $(ECO)/stamps/synth.sha
	@mkdir -p $(ECO)/logs
	@echo "synthesis of the ECO RTL into $@"
	@DESIGN_FILES="$(call eco_design,files)" SYNTH_OUT=$(ECO) SYNTH_REPORTS=$(ECO)/reports \
	  /usr/bin/time -f "synth %e s %M kB" -o $(ECO)/logs/synth.time $(SYNTHESIZE) > $(ECO)/logs/synth.log 2>&1 \
	  || (tail -30 $(ECO)/logs/synth.log; exit 1)

# Netlist patch: tie-break cells at every lane compare, and the cones of the new and changed registers
$(ECO)/patch.tcl: $(ECO)/synth.v $(ECO_BASE)/final.odb scripts/eco_patch.py scripts/eco_netlist.py
	@mkdir -p $(ECO)/logs
	/usr/bin/time -f "patch %e s %M kB" -o $(ECO)/logs/patch.time python3 scripts/eco_patch.py \
	  --base $(ECO_BASE)/final.v --base-registers $(ECO_BASE)/registers.tsv --base-def $(ECO_BASE)/final.def \
	  --eco $(ECO)/synth.v --eco-registers $(ECO)/registers.tsv \
	  --liberty-dir $(ASAP7_LIB_DIR) --macro-libs $(MACRO_LIBS) \
	  --out $@ --report $(ECO)/reports/eco_patch.txt > $(ECO)/logs/patch.log 2>&1 \
	  || (tail -20 $(ECO)/logs/patch.log; exit 1)

# Layout stages of the ECO, each from the database of the one before. The last writes final.odb.
define eco_stage
$(ECO)/$(3).odb: $(2) flow/$(1).tcl $(LAYOUT_COMMON)
	@mkdir -p $(ECO)/logs
	/usr/bin/time -f "$(1) %e s %M kB" -o $(ECO)/logs/$(1).time $(ECO_LAYOUT) flow/$(1).tcl > $(ECO)/logs/$(1).log 2>&1 \
	  || (grep -h "FLOW FAIL\|rror" $(ECO)/logs/$(1).log | tail -20; exit 1)
endef
$(eval $(call eco_stage,eco_place,$(ECO)/patch.tcl $(ECO_BASE)/final.odb,eco_place))
$(eval $(call eco_stage,eco_route,$(ECO)/eco_place.odb,eco_route))
$(eval $(call eco_stage,eco_final,$(ECO)/eco_route.odb,final))

$(ECO)/final.gds: $(ECO)/final.odb scripts/def2gds.py
	klayout -zz -rd def_file=$(ECO)/final.def -rd gds_file=$@ -rd top=$(DESIGN_TOP) \
	  -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd "lef_files=$(GDS_LEFS)" -rd "cell_gds=$(GDS_CELLS)" \
	  -rd "allow_empty=fakeram.*" -r scripts/def2gds.py > $(ECO)/logs/gds.log 2>&1 \
	  || (tail -20 $(ECO)/logs/gds.log; exit 1)

# Equivalence of the ECO layout's netlist with the ECO RTL, in functional mode like ci-equiv
eco-equiv: $(ECO)/final.odb
	@DESIGN_FILES="$(call eco_design,files)" SYNTH_OUT=$(ECO) $(EQUIVALENCE) $(ECO)/proof $(ECO)/final_functional.v

# Disturbance of the ECO layout against the base: at most 300 standard cells changed, no clock-tree cell or
# macro changed
ECO_CHECK = python3 scripts/eco_disturbance.py $(ECO_BASE)/final.def
eco-check: $(ECO)/final.odb
	@mkdir -p $(ECO)/reports
	@$(ECO_CHECK) $(ECO)/final.def > $(ECO)/reports/disturbance.txt 2>&1; status=$$?; \
	  cat $(ECO)/reports/disturbance.txt; exit $$status

# The check must fail on the same layout with one clock buffer moved by a site.
eco-check-test: $(ECO)/final.odb
	@mkdir -p $(ECO)/check_test
	@python3 tests/cases/eco_check/move_clock_buffer.py $(ECO)/final.def $(ECO)/check_test/moved_clock_buffer.def
	@if $(ECO_CHECK) $(ECO)/check_test/moved_clock_buffer.def > $(ECO)/check_test/moved_clock_buffer.log 2>&1; then \
	  echo "the disturbance check passed a moved clock buffer"; exit 1; \
	fi
	@grep "^MISS\|^DISTURBANCE" $(ECO)/check_test/moved_clock_buffer.log
	@grep -q "^MISS clock-tree cells changed: clkbuf_" $(ECO)/check_test/moved_clock_buffer.log
	@echo "the disturbance check refuses a moved clock buffer: as expected"

include mk/ci.mk mk/handoff.mk
