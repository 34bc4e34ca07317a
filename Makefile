# Ocarina-FRC build

# Grade: the 800 MHz revisions by default, or the 1 GHz grade (make GRADE=fast), which lays out the base RTL
# again in a build folder of its own with its own constraints and settings
GRADE ?= base
ifeq ($(GRADE),fast)
BUILD := build/fast
DESIGN := design_fast.json
FUNC_SDC := constraints/fast/func.sdc
export FLOW_SETTINGS := flow/config_fast
GRADE_FILES := flow/pins_release_1_0.tcl
export RECURRENCE_SHARE := 0
ECO_PATCH_FLAGS := --compact
SIGNOFF_CONFIG := signoff/ocarina_frc_fast.toml
else ifeq ($(GRADE),spare)
BUILD := build/spare
DESIGN := design.json
FUNC_SDC := constraints/func.sdc
export FLOW_SETTINGS := flow/config_spare
GRADE_FILES := flow/pins_release_1_0.tcl flow/spares.tcl
export RECURRENCE_SHARE := 0.25
export SYNTH_KEEP_REGISTERS := eco/key_registers.txt
SYNTH_CELLS := $(shell sed -n '/^set spare_patch_types {/,/}/p' flow/config_spare | tr -d '{}\n' | sed 's/set spare_patch_types//')
METAL_TOP_LAYER := M5
# A touched net keeps its wires above M5 and the M5 jogs between two of its kept vias: over a macro, where M4 is
# blocked, no new wire could join two such vias (lane 3's window compare on the first metal-only layout).
export METAL_KEEP_ABOVE := M5
# Landing pads above M5 are held and pinless landings lengthened to the minimum area, as on the power-recovered
# base: without them the router met an M5 line end beside an unheld landing pad on this base too (r36).
METAL_HOLD_FLAGS := --landing-patches
ECO_PATCH_FLAGS := --spares 'spare_*'
SIGNOFF_CONFIG := signoff/ocarina_frc.toml
else ifeq ($(GRADE),lp)
# The power-recovered revision: the base RTL with eco/low_power.patch applied to a copy, laid out as an ECO-ready
# base with its macro and register-bank clock gates
BUILD := $(or $(LP_BUILD),build/lp)
LP_PATCH ?= eco/low_power.patch
LP_RTL := $(shell python3 scripts/eco_design.py --patch $(LP_PATCH) --revision '' --out $(BUILD) >&2 || echo failed)
$(if $(LP_RTL),$(error $(LP_PATCH) does not apply))
DESIGN := $(BUILD)/design.json
ECO_PATCHES := --patch $(LP_PATCH) --patch eco/edge_order.patch
FUNC_SDC := constraints/func.sdc
export FLOW_SETTINGS := flow/config_lp
GRADE_FILES := flow/pins_release_1_0.tcl flow/spares.tcl flow/config_spare
export RECURRENCE_SHARE := 0.25
export SYNTH_KEEP_REGISTERS := eco/key_registers.txt
SYNTH_CELLS := $(shell sed -n '/^set spare_patch_types {/,/}/p' flow/config_spare | tr -d '{}\n' | sed 's/set spare_patch_types//')
METAL_TOP_LAYER := M5
export METAL_KEEP_ABOVE := M5
# On this base the router met line ends beside landing pads above M5 that were not held, and landings without a
# pin were left under the M5 minimum area (r34).
METAL_HOLD_FLAGS := --landing-patches
ECO_PATCH_FLAGS := --spares 'spare_*'
SIGNOFF_CONFIG := signoff/ocarina_frc.toml
else
BUILD := build/flow
DESIGN ?= design.json
FUNC_SDC := constraints/func.sdc
export FLOW_SETTINGS :=
GRADE_FILES := flow/pins_release_1_0.tcl
export RECURRENCE_SHARE := 0.25
SIGNOFF_CONFIG := signoff/ocarina_frc.toml
endif
FIGURES := doc/figures
# The ECO revision of each grade, in a folder of its own, and its name in checks, hand-off and sign-off
ECO := $(if $(filter fast spare lp,$(GRADE)),$(BUILD)/eco,build/eco)
ECO_NAME := $(if $(filter fast,$(GRADE)),fast-eco,$(if $(filter spare,$(GRADE)),metal-eco,$(if $(filter lp,$(GRADE)),lp-metal-eco,eco)))
GRADE_SUFFIX := $(if $(filter fast spare lp,$(GRADE)),_$(GRADE))
# Spare cells and the metal-only ECO on them
METAL_GRADES := spare lp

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
export SDC := $(FUNC_SDC)
export SYNTH_OUT := $(BUILD)
export SYNTH_REPORTS := $(BUILD)/reports

LAYOUT_COMMON := flow/config flow/setup.tcl $(FUNC_SDC) $(FLOW_SETTINGS) $(GRADE_FILES)

.PHONY: all synth floorplan place check-floorplan check-floorplan-test picture clean FORCE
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
$(eval $(call content_stamp,synth,$(DESIGN_FILES) tools/synth.tcl $(FUNC_SDC) $(SYNTH_KEEP_REGISTERS),$(DESIGN_TOP) $(DESIGN_INC) $(DESIGN_DEFINES) $(RECURRENCE_SHARE)))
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

# Placement picture
picture: $(BUILD)/detail_place.odb
	@mkdir -p $(FIGURES)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/detail_place.def PICTURE_PNG=$(FIGURES)/placement$(GRADE_SUFFIX).png \
	  openroad -no_init -no_splash -exit scripts/placement_picture.tcl

clean:
	rm -rf $(BUILD)

# Verification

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
	python3 scripts/eco_design.py --design $(DESIGN) --out $(ECO) $(ECO_PATCHES)

eco-bench: eco-rtl
	python3 scripts/run_bench.py --design $(ECO)/design.json --build $(ECO)/bench

# Clock tree, routing and GDS, each stage from the database of the one before
.PHONY: cts route gds check-clock-test layout-picture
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
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/final.def PICTURE_PNG=$(FIGURES)/layout$(GRADE_SUFFIX).png \
	  openroad -no_init -no_splash -exit scripts/layout_picture.tcl

# SLVT share of the routed block's cells
CHECK_VT = openroad -no_init -no_splash -exit scripts/check_vt.tcl
.PHONY: check-vt-test
# The check must fail under a limit below the layout's share.
check-vt-test: $(BUILD)/final.odb
	@if CHECK_DEF=$(BUILD)/final.def CHECK_SETTINGS=tests/cases/vt_check/low_limit.tcl \
	    $(CHECK_VT) > $(BUILD)/logs/check_vt_test.log 2>&1; then \
	  echo "check_vt passed a limit below the layout's share"; exit 1; \
	fi
	@grep -q "^MISS SLVT share" $(BUILD)/logs/check_vt_test.log
	@echo "check_vt refuses a share over its limit: as expected"

# Gate-level checks of the final netlist: a shift through every scan chain and a four-state reset
NETSIM := build/netsim
NETSIM_NETLIST ?= $(BUILD)/final.v
NETSIM_CHAINS ?= $(BUILD)/reports/scan_chains.txt
NETLIST_CHECKS = python3 scripts/netlist_checks.py --cell-models $(PLATFORM_DIR)/verilog/stdcell

.PHONY: check-scan-test check-reset-test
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

# Own checks of each revision's layout
# Every check writes its full log and a summary, ending in a RESULT line, to build/checks/REVISION/, and fails
# as the check does. The base's floorplan check reads the legalized placement, the ECO's its final DEF.
CHECKS := build/checks
# A grade's ECO keeps its results in a folder under the grade's (fast-eco in build/checks/fast/eco).
# The ECO-ready bases' metal-only ECOs keep theirs under their base's (metal-eco in spare/eco, lp-metal-eco in lp/eco).
revision_folder = $(subst metal/,spare/,$(subst lp/metal/,lp/,$(subst -,/,$(1))))
check_folder = $(CHECKS)/$(call revision_folder,$(1))
# A check whose log holds none of its summary lines fails, whatever its exit status.
define own_check
@mkdir -p $(call check_folder,$(1))
@$(3) > $(call check_folder,$(1))/$(2).log 2>&1; status=$$?; \
  grep -qE "$(4)" $(call check_folder,$(1))/$(2).log || status=$$((status ? status : 99)); \
  { grep -E "$(4)" $(call check_folder,$(1))/$(2).log; \
    if [ $$status -eq 99 ]; then echo "RESULT FAIL (no summary line in the log)"; \
    elif [ $$status -eq 0 ]; then echo "RESULT PASS"; else echo "RESULT FAIL (exit $$status)"; fi; } \
    > $(call check_folder,$(1))/$(2).txt; \
  sed 's/^/$(filter-out .,$(1)) $(2): /' $(call check_folder,$(1))/$(2).txt; exit $$status
endef

OWN_CHECKS := placement vt clock scan reset power_sources pins
# Every configuration's signal pins stand where release 1.0's base layout placed them.
PIN_RECORD := flow/pins_release_1_0.tcl
PIN_CHECK = python3 scripts/pin_record.py
define revision_checks
.PHONY: checks-$(1) $(addprefix check-,$(addsuffix -$(1),$(OWN_CHECKS)))
checks-$(1): $(addprefix check-,$(addsuffix -$(1),$(OWN_CHECKS)))

check-placement-$(1): $(2)/final.odb
	$$(call own_check,$(1),placement,CHECK_DEF=$(3) CHECK_LEGALIZED=1 $(4) $$(CHECK_FLOORPLAN),^(PASS|MISS|SKIP|ECO|FLOORPLAN CHECK))

check-vt-$(1): $(2)/final.odb
	$$(call own_check,$(1),vt,CHECK_DEF=$(2)/final.def $$(CHECK_VT),^(PASS|MISS|VT CHECK)|^Cells)

check-clock-$(1): $(2)/final.odb
	$$(call own_check,$(1),clock,CLOCK_DEF=$(2)/final.def $$(CHECK_CLOCK),^(PASS|MISS|CLOCK CHECK)|sinks$$(comma) insertion)

check-scan-$(1): $(2)/final.odb
	$$(call own_check,$(1),scan,$$(NETLIST_CHECKS) scan --netlist $(2)/final.v --chains $(2)/reports/scan_chains.txt --build $$(NETSIM)/$(1)/scan,^(chain|SCAN|  MISS))

check-reset-$(1): $(2)/final.odb
	$$(call own_check,$(1),reset,$$(NETLIST_CHECKS) reset --netlist $(2)/final.v --build $$(NETSIM)/$(1)/reset,^(MISS|PASS|RESET))

check-pins-$(1): $(2)/final.odb
	$$(call own_check,$(1),pins,$$(PIN_CHECK) $(2)/final.def --compare $$(PIN_RECORD),^(MISS|PINS))

# The sign-off's IR check reads the committed feed points, which must match what this layout gives.
check-power_sources-$(1): $(2)/final.odb
	$$(call own_check,$(1),power_sources,{ python3 scripts/bump_sources.py $(2)/final.def $(2)/power_sources.toml && cmp $(2)/power_sources.toml signoff/power_sources.toml; },feed points|differ)
endef
comma := ,

# The targets of earlier releases check the base, or the 1 GHz grade under GRADE=fast
check-placement check-vt check-clock check-scan check-reset: %: %-$(GRADE)
power-sources: check-power_sources-$(GRADE)
.PHONY: check-placement check-vt check-clock check-scan check-reset power-sources

# ECO revision on the routed base
# The patched RTL is synthesized with the same script and the grade's constraints, for the next-state cones of
# its new registers. The layout stages start from the grade's final database, which ECO_BASE may move to a
# copy, and write only into the ECO's folder: build/eco at 800 MHz, build/fast/eco for the 1 GHz grade.
ECO_BASE ?= $(BUILD)
ECO_LAYOUT = env FLOW_BUILD=$(ECO) ECO_BASE=$(ECO_BASE) $(LAYOUT)
eco_design = $(shell python3 -c 'import json; v=json.load(open("$(ECO)/design.json")).get("$(1)") or []; print(" ".join(v) if isinstance(v,list) else v)')

.PHONY: eco-synth eco-layout eco-equiv eco-check eco-check-test
eco-synth: $(ECO)/synth.v
eco-layout: $(ECO)/final.gds

$(ECO)/stamps/synth.sha: eco-rtl tools/synth.tcl $(FUNC_SDC)
	@mkdir -p $(@D)
	@{ echo "$(DESIGN_TOP) $(RECURRENCE_SHARE) $(SYNTH_CELLS)"; sha256sum $(call eco_design,files) tools/synth.tcl $(FUNC_SDC) $(SYNTH_KEEP_REGISTERS); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO)/synth.v: $(ECO)/stamps/synth.sha
	@mkdir -p $(ECO)/logs
	@echo "synthesis of the ECO RTL into $@"
	@DESIGN_FILES="$(call eco_design,files)" SYNTH_OUT=$(ECO) SYNTH_REPORTS=$(ECO)/reports SYNTH_CELLS="$(SYNTH_CELLS)" \
	  /usr/bin/time -f "synth %e s %M kB" -o $(ECO)/logs/synth.time $(SYNTHESIZE) > $(ECO)/logs/synth.log 2>&1 \
	  || (tail -30 $(ECO)/logs/synth.log; exit 1)

# Netlist patch: tie-break cells at every lane compare, and the cones of the new and changed registers
$(ECO)/patch.tcl: $(ECO)/synth.v $(ECO_BASE)/final.odb scripts/eco_patch.py scripts/eco_netlist.py
	@mkdir -p $(ECO)/logs
	/usr/bin/time -f "patch %e s %M kB" -o $(ECO)/logs/patch.time python3 scripts/eco_patch.py \
	  --base $(ECO_BASE)/final.v --base-registers $(ECO_BASE)/registers.tsv --base-def $(ECO_BASE)/final.def \
	  --eco $(ECO)/synth.v --eco-registers $(ECO)/registers.tsv \
	  --liberty-dir $(ASAP7_LIB_DIR) --macro-libs $(MACRO_LIBS) \
	  --out $@ --report $(ECO)/reports/eco_patch.txt $(ECO_PATCH_FLAGS) > $(ECO)/logs/patch.log 2>&1 \
	  || (tail -20 $(ECO)/logs/patch.log; exit 1)

# Layout stages of the ECO, each from the database of the one before. The last writes final.odb.
define eco_stage
$(ECO)/$(3).odb: $(2) flow/$(1).tcl $(LAYOUT_COMMON)
	@mkdir -p $(ECO)/logs
	/usr/bin/time -f "$(1) %e s %M kB" -o $(ECO)/logs/$(1).time $(ECO_LAYOUT) flow/$(1).tcl > $(ECO)/logs/$(1).log 2>&1 \
	  || (grep -h "FLOW FAIL\|rror" $(ECO)/logs/$(1).log | tail -20; exit 1)
endef
ifneq ($(filter $(METAL_GRADES),$(GRADE)),)
# The metal-only ECO: the patch on free spares, then the touched nets routed on M2 to M5 in a session where
# every other net is held as special wiring, and their wires spliced into the patched layout
DEF_WIRING = python3 scripts/def_wiring.py
$(eval $(call eco_stage,metal_patch,$(ECO)/patch.tcl $(ECO_BASE)/final.odb,metal_patch))
$(ECO)/held.def: $(ECO)/metal_patch.odb scripts/def_wiring.py
	$(DEF_WIRING) hold $(ECO)/patched.def $(ECO)/touched.txt $@ --tech-lef $(TECH_LEF) --keep-above $(METAL_KEEP_ABOVE) $(METAL_HOLD_FLAGS) \
	  $(addprefix --macro-lef ,$(MACRO_LEFS)) \
	  > $(ECO)/logs/hold.log 2>&1 \
	  || (tail -5 $(ECO)/logs/hold.log; exit 1)
$(ECO)/routed.def: $(ECO)/held.def flow/metal_route.tcl $(LAYOUT_COMMON)
	FLOW_BUILD=$(ECO) METAL_HELD_DEF=$< METAL_ROUTED_DEF=$@ METAL_TOP_LAYER=$(METAL_TOP_LAYER) METAL_REPORTS=$(ECO)/reports \
	  /usr/bin/time -f "metal_route %e s %M kB" -o $(ECO)/logs/metal_route.time $(LAYOUT) flow/metal_route.tcl \
	  > $(ECO)/logs/metal_route.log 2>&1 || (grep -h "FLOW FAIL\|rror" $(ECO)/logs/metal_route.log | tail -20; exit 1)
$(ECO)/spliced.def: $(ECO)/routed.def scripts/def_wiring.py
	$(DEF_WIRING) splice $(ECO)/patched.def $< $(ECO)/touched.txt $@ --tech-lef $(TECH_LEF) --keep-above $(METAL_KEEP_ABOVE) $(METAL_HOLD_FLAGS) \
	  > $(ECO)/logs/splice.log 2>&1 \
	  || (tail -5 $(ECO)/logs/splice.log; exit 1)
$(eval $(call eco_stage,metal_final,$(ECO)/spliced.def,final))

# Nets whose wiring differs between the ECO-ready base and the ECO must be exactly the patch's, and the masks
# that differ must lie on M5 and below: their list is the hand-off's mask list.
WIRING_CHECK = $(DEF_WIRING) diff $(ECO_BASE)/final.def
MASK_LAYERS := M1,V1,M2,V2,M3,V3,M4,V4,M5
.PHONY: masks wiring-check-test metal-spares-test metal-equiv-refute-test
$(ECO)/reports/masks.txt: $(ECO)/final.gds $(ECO_BASE)/final.gds scripts/gds_layers.py
	@python3 scripts/gds_layers.py $(ECO_BASE)/final.gds $(ECO)/final.gds --allow $(MASK_LAYERS) > $@.new 2>&1 \
	  || { cat $@.new; rm -f $@.new; exit 1; }
	@mv $@.new $@

masks: $(ECO)/reports/masks.txt
	@cat $<

# The wiring check must fail on the ECO's layout with one untouched net's wire moved by a track.
wiring-check-test: $(ECO)/final.odb
	@mkdir -p $(ECO)/check_test
	@python3 tests/cases/wiring_check/shift_wire.py $(ECO)/final.def $(ECO)/changed_nets.txt $(ECO)/check_test/shifted.def
	@if $(WIRING_CHECK) $(ECO)/check_test/shifted.def $(ECO)/changed_nets.txt > $(ECO)/check_test/shifted.log 2>&1; then \
	  echo "the wiring check passed a layout with an untouched net moved"; exit 1; \
	fi
	@grep "^MISS\|^WIRING" $(ECO)/check_test/shifted.log
	@grep -q "^MISS .*: not touched, but its wiring changed" $(ECO)/check_test/shifted.log
	@echo "the wiring check refuses a moved untouched net: as expected"

# The stage must fail when a needed spare type runs out (160 more tie-break MAJ cells at one site, where the
# block holds 156 MAJ spares), and where a change would take over half of a type within reach (40 more).
metal-spares-test: $(ECO)/patch.tcl $(ECO_BASE)/final.odb
	@mkdir -p $(ECO)/spares_test/logs
	@for count in 160 40; do \
	  python3 tests/cases/metal_spares/more_cells.py $(ECO)/patch.tcl $(ECO)/spares_test/patch_$$count.tcl $$count || exit 1; \
	  if env FLOW_BUILD=$(ECO)/spares_test ECO_BASE=$(ECO_BASE) METAL_PATCH=$(ECO)/spares_test/patch_$$count.tcl \
	      $(LAYOUT) flow/metal_patch.tcl > $(ECO)/spares_test/logs/metal_patch_$$count.log 2>&1; then \
	    echo "the metal-only stage passed a patch with $$count more MAJ cells"; exit 1; \
	  fi; \
	  grep "FLOW FAIL" $(ECO)/spares_test/logs/metal_patch_$$count.log; \
	done
	@grep -q "FLOW FAIL: no free spare MAJx2 for eco_extra_cell_" $(ECO)/spares_test/logs/metal_patch_160.log
	@grep -q "FLOW FAIL: spare plan: .* cells have less than twice their need within reach" $(ECO)/spares_test/logs/metal_patch_40.log
	@grep -q "^SHORT MAJx2 eco_extra_cell_" $(ECO)/spares_test/logs/metal_patch_40.log
	@echo "the metal-only stage refuses a patch that runs out of a spare type or its plan: as expected"

# The proof must refute the ECO's netlist with the spare AO22 at the D pin of read_data[8] made an OA22, by a
# trace at ahb_hrdata[8], and must not pass it with the NOR2 spare of the first tie term made a NAND2. That
# change lies deep in a lane, like the and-to-or case of ci-equiv-no-pass-test, so it shows only that the wrong
# netlist is not passed.
metal-equiv-refute-test: $(ECO)/final.odb
	@mkdir -p $(ECO)/check_test
	@python3 tests/cases/equiv/spare_gate.py $(ECO)/final_functional.v $(ECO)/reports/spares_used.txt \
	  eco_cone_225 OA22x2 $(ECO)/check_test/read_back.v
	@DESIGN_FILES="$(call eco_design,files)" SYNTH_OUT=$(ECO) EQUIV_EXPECT_POINT="ahb_hrdata[8]" \
	  $(EQUIVALENCE_MUST_REFUTE) $(ECO)/check_test/read_back $(ECO)/check_test/read_back.v
	@python3 tests/cases/equiv/spare_gate.py $(ECO)/final_functional.v $(ECO)/reports/spares_used.txt \
	  'eco_b_leaving_.*' NAND2x1 $(ECO)/check_test/tie_term.v
	@DESIGN_FILES="$(call eco_design,files)" SYNTH_OUT=$(ECO) $(EQUIVALENCE_MUST_NOT_PASS) $(ECO)/check_test/tie_term \
	  $(ECO)/check_test/tie_term.v

else
$(eval $(call eco_stage,eco_place,$(ECO)/patch.tcl $(ECO_BASE)/final.odb,eco_place))
$(eval $(call eco_stage,eco_route,$(ECO)/eco_place.odb,eco_route))
$(eval $(call eco_stage,eco_final,$(ECO)/eco_route.odb,final))
endif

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

# Setup slack at the ordering compare sites of the routed grade and of its ECO, at both corners
.PHONY: site-slack site-slack-eco
site_slack = SITE_DATABASE=$(1)/final.odb SITE_SPEF=$(2) SITE_REPORT=$(1)/reports/site_slack.txt \
  $(LAYOUT) flow/site_slack.tcl > $(1)/logs/site_slack.log 2>&1 || (tail -5 $(1)/logs/site_slack.log; exit 1)
site-slack: $(BUILD)/final.odb
	$(call site_slack,$(BUILD),$(BUILD)/detail_route.spef)
	@grep -v "^FF" $(BUILD)/reports/site_slack.txt

site-slack-eco: $(ECO)/final.odb
	$(call site_slack,$(ECO),$(ECO)/$(if $(filter $(METAL_GRADES),$(GRADE)),metal_final,eco_route).spef)
	@grep -v "^FF" $(ECO)/reports/site_slack.txt

# The ECO stage must fail where its repair would add more cells than the limit leaves: with a limit of 268, one
# cell is left after the grade's patch, and repair needs two.
.PHONY: eco-repair-test
eco-repair-test: $(ECO)/patch.tcl $(ECO_BASE)/final.odb
	@mkdir -p $(ECO)/repair_test/logs
	@cp $(ECO)/patch.tcl $(ECO)/repair_test/patch.tcl
	@if env FLOW_BUILD=$(ECO)/repair_test ECO_BASE=$(ECO_BASE) FLOW_SETTINGS=tests/cases/eco_repair/tight_limit.tcl \
	    $(LAYOUT) flow/eco_place.tcl > $(ECO)/repair_test/logs/eco_place.log 2>&1; then \
	  echo "the ECO stage passed a repair beyond its cell limit"; exit 1; \
	fi
	@grep "^Repair\|FLOW FAIL" $(ECO)/repair_test/logs/eco_place.log
	@grep -q "FLOW FAIL: repair added 2 cells, 1 left under the ECO's limit" $(ECO)/repair_test/logs/eco_place.log
	@echo "the ECO stage refuses a repair beyond its cell limit: as expected"

include mk/ci.mk mk/handoff.mk mk/repair_tests.mk mk/reset_gate.mk mk/macro_gates.mk mk/lp_proofs.mk mk/sort_bench.mk

$(eval $(call revision_checks,$(GRADE),$(BUILD),$(BUILD)/detail_place.def))
$(eval $(call revision_checks,$(ECO_NAME),$(ECO),$(ECO)/final.def,CHECK_BASE_CHAINS=$(BUILD)/reports/scan_chains.txt))

# The ECO's floorplan check must fail where a base chain lost its order.
.PHONY: check-placement-eco-test
check-placement-eco-test: $(ECO)/final.odb
	@mkdir -p $(CHECKS)/eco_test
	@python3 tests/cases/floorplan_check/reorder_base_chain.py $(BUILD)/reports/scan_chains.txt $(CHECKS)/eco_test/reordered_chains.txt
	@if CHECK_DEF=$(ECO)/final.def CHECK_LEGALIZED=1 CHECK_BASE_CHAINS=$(CHECKS)/eco_test/reordered_chains.txt \
	    $(CHECK_FLOORPLAN) > $(CHECKS)/eco_test/reordered_chains.log 2>&1; then \
	  echo "check_floorplan passed an ECO whose base chain lost its order"; exit 1; \
	fi
	@grep "^MISS" $(CHECKS)/eco_test/reordered_chains.log
	@grep -q "^MISS scan chains: chain 3 leaves its base order after 2 of 1486 registers" $(CHECKS)/eco_test/reordered_chains.log
	@echo "check_floorplan refuses an ECO that reorders a base chain: as expected"

# The placement check must find a first stage by its structure: the request synchronizer's first stage moved to
# the end of chain 15 under a name that no pattern matches.
.PHONY: check-placement-sync-test check-placement-spare-test gds-layers-test
check-placement-sync-test: $(BUILD)/detail_place.odb
	@mkdir -p $(CHECKS)/chain_end_test
	@python3 tests/cases/floorplan_check/chain_end.py synchronizer $(BUILD)/detail_place.def \
	  $(BUILD)/reports/scan_chains.txt $(CHECKS)/chain_end_test/synchronizer.def
	@if CHECK_DEF=$(CHECKS)/chain_end_test/synchronizer.def CHECK_LEGALIZED=1 \
	    $(CHECK_FLOORPLAN) > $(CHECKS)/chain_end_test/synchronizer.log 2>&1; then \
	  echo "check_floorplan passed a chain that ends on a renamed first stage"; exit 1; \
	fi
	@grep "^MISS" $(CHECKS)/chain_end_test/synchronizer.log
	@grep -qxF 'MISS scan chains: chain 15 ends on synchronizer first stage u_status_cdc.u_request_sync.first$$_SDFF_PP0_, fed from u_status_cdc.request$$_DFFE_PP_ on core_clk' \
	  $(CHECKS)/chain_end_test/synchronizer.log
	@echo "check_floorplan refuses a chain that ends on a first stage under another name: as expected"

# The placement check must refuse a chain that ends on a spare flop: the last register of chain 9 renamed.
check-placement-spare-test: $(BUILD)/detail_place.odb
	@mkdir -p $(CHECKS)/chain_end_test
	@python3 tests/cases/floorplan_check/chain_end.py spare $(BUILD)/detail_place.def \
	  $(BUILD)/reports/scan_chains.txt $(CHECKS)/chain_end_test/spare.def
	@if CHECK_DEF=$(CHECKS)/chain_end_test/spare.def CHECK_LEGALIZED=1 \
	    $(CHECK_FLOORPLAN) > $(CHECKS)/chain_end_test/spare.log 2>&1; then \
	  echo "check_floorplan passed a chain that ends on a spare flop"; exit 1; \
	fi
	@grep "^MISS" $(CHECKS)/chain_end_test/spare.log
	@grep -qx "MISS scan chains: chain 9 ends on spare flop spare_flop_0" $(CHECKS)/chain_end_test/spare.log
	@echo "check_floorplan refuses a chain that ends on a spare flop: as expected"

# The mask comparison must refuse the 800 MHz all-layer ECO when only M1 to M5 and the vias between them may
# change, and must never allow a layer that it can't name.
gds-layers-test: build/flow/final.gds build/eco/final.gds
	@mkdir -p $(CHECKS)/gds_layers_test
	@if python3 scripts/gds_layers.py build/flow/final.gds build/eco/final.gds --allow M1,M2,M3,M4,M5,V1,V2,V3,V4 \
	    > $(CHECKS)/gds_layers_test/eco.log 2>&1; then \
	  echo "gds_layers passed an ECO that changed the layers below M1 and above M5"; exit 1; \
	fi
	@grep "^Changed outside --allow" $(CHECKS)/gds_layers_test/eco.log
	@grep -q "^Changed outside --allow: Gate drawing (7/0), .*M7 drawing (70/0)" $(CHECKS)/gds_layers_test/eco.log
	@python3 tests/cases/gds_layers/unnamed_layer.py $(CHECKS)/gds_layers_test
	@if python3 scripts/gds_layers.py $(CHECKS)/gds_layers_test/first.gds $(CHECKS)/gds_layers_test/second.gds \
	    --allow M2 > $(CHECKS)/gds_layers_test/unnamed.log 2>&1; then \
	  echo "gds_layers allowed a change on a layer without a name"; exit 1; \
	fi
	@grep -qx "Changed outside --allow: 31/0" $(CHECKS)/gds_layers_test/unnamed.log
	@echo "gds_layers refuses changes outside --allow and on unnamed layers: as expected"

# Proofs of the RTL: the loop restructurings and the placed netlist, and for the ECO its layout's netlist and
# disturbance. The 1 GHz grade keeps its proof of the placed netlist with its own checks.
GRADE_CHECKS := $(if $(filter fast $(METAL_GRADES),$(GRADE)),$(GRADE),.)
.PHONY: proof-sec proof-equiv checks-eco-proofs
proof-sec:
	$(call own_check,.,sec,$(MAKE) --no-print-directory sec,^SEC |passed$(comma))

proof-equiv: $(BUILD)/scan_stitch.odb
	$(call own_check,$(GRADE_CHECKS),equiv,$(MAKE) --no-print-directory ci-equiv,^EQUIVALENCE)

checks-eco-proofs: $(ECO)/final.odb
	$(call own_check,$(ECO_NAME),eco_equiv,$(MAKE) --no-print-directory eco-equiv,^EQUIVALENCE)
	$(call own_check,$(ECO_NAME),eco_check,$(MAKE) --no-print-directory eco-check,^(MISS|PASS|DISTURBANCE)|total)
ifneq ($(filter $(METAL_GRADES),$(GRADE)),)
	$(call own_check,$(ECO_NAME),wiring,$(WIRING_CHECK) $(ECO)/final.def $(ECO)/changed_nets.txt,^(MISS|WIRING))
	$(call own_check,$(ECO_NAME),masks,$(MAKE) --no-print-directory masks,^(MISS|MASKS|Changed|[MV][0-9]))
endif

# Whole sign-off of the four configurations
# The base is built to GDS, checked and signed off; the ECO is laid out on that routed base while the base's
# sign-off runs, then checked and signed off. The 1 GHz grade and its ECO are laid out, checked and given their
# views in a make of their own (GRADE=fast) beside them, and signed off after the 800 MHz ECO, since one sign-off
# runs at a time. A configuration that no row of signoff/pending names runs with the release bars: a row names
# it by its exact sign-off name, or by its file's name for all its variants, as the sign-off reads the list.
SIGNOFF_JOBS ?= 10
SIGNOFF_PARALLEL ?= 3
RELEASE_BARS = python3 scripts/release_bars.py
# SIGNOFF_RECORD=1 makes every sign-off a record run instead, which renews the configuration's rows in
# runs/signoff.csv after a change that moves its figures. A record run cannot take the release bars.
SIGNOFF_RECORD ?=
define signoff_run
@mkdir -p $(call check_folder,$(1))
flags=$$($(if $(SIGNOFF_RECORD),echo --record,$(RELEASE_BARS) $(SIGNOFF_CONFIG) $(DESIGN_TOP)-$(1) $(RELEASE_WITH_$(1)))) \
  || exit 1; \
  signoff run $(SIGNOFF_CONFIG) $(2) -j $(SIGNOFF_JOBS) $$flags --out build/signoff/$(DESIGN_TOP)-$(1) \
  > $(call check_folder,$(1))/signoff.log 2>&1; status=$$?; grep -E "^(PASS|FAIL|ERROR|OPEN|SIGNOFF)|^ +(error|fail|miss)" \
  $(call check_folder,$(1))/signoff.log; exit $$status
endef

# The release bars must stay with the other three configurations when one row names the grade's ECO, and go
# from both variants of a file when a row names the file.
.PHONY: release-bars-test
release-bars-test:
	@for name in base eco fast; do \
	  config=signoff/ocarina_frc$$(case $$name in fast) echo _fast;; esac).toml; \
	  test "$$($(RELEASE_BARS) $$config $(DESIGN_TOP)-$$name --pending tests/cases/release_bars/fast_eco_row)" = "--release" \
	    || { echo "one row of the grade's ECO took the release bars from $(DESIGN_TOP)-$$name"; exit 1; }; \
	done
	@test -z "$$($(RELEASE_BARS) signoff/ocarina_frc_fast.toml $(DESIGN_TOP)-fast-eco --pending tests/cases/release_bars/fast_eco_row)" \
	  || { echo "the grade's ECO kept the release bars under its own row"; exit 1; }
	@test -z "$$($(RELEASE_BARS) signoff/ocarina_frc_fast.toml $(DESIGN_TOP)-fast-eco --pending tests/cases/release_bars/grade_file_row)" \
	  || { echo "a row under the grade's file name left the release bars with its ECO"; exit 1; }
	@test "$$($(RELEASE_BARS) signoff/ocarina_frc.toml $(DESIGN_TOP)-eco --pending tests/cases/release_bars/grade_file_row)" = "--release" \
	  || { echo "a row under the grade's file name took the release bars from the 800 MHz ECO"; exit 1; }
	@test -z "$$($(RELEASE_BARS) signoff/ocarina_frc.toml $(DESIGN_TOP)-spare --with $(DESIGN_TOP)-metal-eco --pending tests/cases/release_bars/metal_eco_row)" \
	  || { echo "the ECO-ready base kept the release bars while its metal-only ECO stands open"; exit 1; }
	@test "$$($(RELEASE_BARS) signoff/ocarina_frc.toml $(DESIGN_TOP)-base --pending tests/cases/release_bars/metal_eco_row)" = "--release" \
	  || { echo "a row of the metal-only ECO took the release bars from the base"; exit 1; }
	@echo "the release bars follow each configuration's own rows: as expected"

.PHONY: signoff signoff-steps signoff-base signoff-eco signoff-grade signoff-fast signoff-fast-eco grade-layout \
  grade-signoff spare-layout signoff-spare-grade signoff-spare signoff-metal-eco spare-signoff lp-layout signoff-lp-grade \
  signoff-lp signoff-lp-metal-eco lp-signoff released released-base released-fast released-spare
# SIGNOFF_RELEASED=compare rebuilds the six released configurations and compares their final DEFs with their
# releases' (runs/released_defs.sha256) instead of signing them off again.
SIGNOFF_RELEASED ?= signoff
RELEASED_NAMES := base eco fast fast-eco spare metal-eco
# SIGNOFF_RELEASES_ONLY=1 leaves out the power-recovered pair, which has never been released: the six released
# configurations alone, with their proofs, views and records.
SIGNOFF_RELEASES_ONLY ?=
SIGNOFF_NAMES := $(if $(filter compare,$(SIGNOFF_RELEASED)),,$(RELEASED_NAMES)) $(if $(SIGNOFF_RELEASES_ONLY),,lp lp-metal-eco)
SIGNOFF_PROOFS := $(if $(filter compare,$(SIGNOFF_RELEASED)),sec released,sec equiv handoff handoff_records)
signoff:
	@rm -rf $(CHECKS) $(foreach name,$(RELEASED_NAMES) lp lp-metal-eco,build/signoff/$(DESIGN_TOP)-$(name))
	@$(MAKE) --no-print-directory -j $(SIGNOFF_PARALLEL) signoff-steps; status=$$?; \
	  python3 scripts/signoff_summary.py --checks $(CHECKS) --top $(DESIGN_TOP) --revisions $(SIGNOFF_NAMES) \
	    --proofs $(SIGNOFF_PROOFS); exit $$status

ifeq ($(SIGNOFF_RELEASED),compare)
signoff-steps: proof-sec released $(if $(SIGNOFF_RELEASES_ONLY),,signoff-lp-grade)
else
signoff-steps: signoff-handoff signoff-grade signoff-spare-grade $(if $(SIGNOFF_RELEASES_ONLY),,signoff-lp-grade)
endif

# The 1 GHz grade and its ECO, in makes of their own: the grade's layout, the ECO on it, their own checks,
# proofs and views, then their sign-offs one after the other and their records
FAST := $(MAKE) --no-print-directory GRADE=fast
SPARE := $(MAKE) --no-print-directory GRADE=spare
ifeq ($(GRADE),fast)
.PHONY: check-pins-test
# The check must pass the placed grade against the record, and fail against a record with trap_ready moved.
check-pins-test: $(BUILD)/scan_stitch.odb
	@$(PIN_CHECK) $(BUILD)/scan_stitch.def --compare $(PIN_RECORD)
	@sed -f tests/cases/pin_check/move_pin.sed $(PIN_RECORD) > $(BUILD)/reports/moved_pin.tcl
	@if cmp -s $(PIN_RECORD) $(BUILD)/reports/moved_pin.tcl; then echo "move_pin.sed moved no pin"; exit 1; fi
	@if $(PIN_CHECK) $(BUILD)/scan_stitch.def --compare $(BUILD)/reports/moved_pin.tcl > $(BUILD)/logs/check_pins_test.log; then \
	  echo "the pin check passed a layout whose trap_ready is off the record"; exit 1; \
	fi
	@grep "^MISS\|^PINS" $(BUILD)/logs/check_pins_test.log
	@grep -q "^MISS recorded, not in the layout: place_pin -pin_name {trap_ready}" $(BUILD)/logs/check_pins_test.log
	@echo "the pin check refuses a pin off the record: as expected"

grade-layout: gds checks-fast proof-equiv eco-layout checks-fast-eco checks-eco-proofs
	$(call own_check,fast,handoff,$(MAKE) --no-print-directory handoff,CHECK|^MISS)

signoff-fast: gds
	$(call signoff_run,fast,)

signoff-fast-eco: signoff-fast eco-layout
	$(call signoff_run,fast-eco,-D variant=fast-eco)

grade-signoff: signoff-fast signoff-fast-eco
	$(call own_check,fast,handoff_records,$(MAKE) --no-print-directory handoff-records,RECORDS|^MISS)
else ifeq ($(GRADE),spare)
spare-layout: gds checks-spare proof-equiv eco-layout checks-metal-eco checks-eco-proofs
	$(call own_check,spare,handoff,$(MAKE) --no-print-directory handoff,CHECK|^MISS)

# The ECO-ready base is released only together with a passing metal-only ECO: its sign-off follows the ECO's,
# and takes the release bars only where no row holds the ECO open.
RELEASE_WITH_spare := --with $(DESIGN_TOP)-metal-eco
signoff-metal-eco: eco-layout
	$(call signoff_run,metal-eco,-D variant=metal-eco)

signoff-spare: gds signoff-metal-eco
	$(call signoff_run,spare,-D variant=spare)

spare-signoff: signoff-metal-eco signoff-spare
	$(call own_check,spare,handoff_records,$(MAKE) --no-print-directory handoff-records,RECORDS|^MISS)
else ifeq ($(GRADE),lp)
lp-layout: gds checks-lp proof-equiv proofs-lp eco-layout checks-lp-metal-eco checks-eco-proofs
	$(call own_check,lp,handoff,$(MAKE) --no-print-directory handoff,CHECK|^MISS)

# Proofs against the released RTL: the block cut at the SRAM wrappers, and each gated wrapper on its own
.PHONY: proofs-lp
proofs-lp: $(BUILD)/scan_stitch.odb
	$(call own_check,lp,lp_equiv,$(MAKE) --no-print-directory lp-equiv,^EQUIVALENCE)
	$(call own_check,lp,lp_wrappers,$(MAKE) --no-print-directory lp-wrapper-proofs,^WRAPPER PROOF|wrapper proofs as expected)

# As for the ECO-ready base, the power-recovered base is released only together with its metal-only ECO.
RELEASE_WITH_lp := --with $(DESIGN_TOP)-lp-metal-eco
signoff-lp-metal-eco: eco-layout
	$(call signoff_run,lp-metal-eco,-D variant=lp-metal-eco)

signoff-lp: gds signoff-lp-metal-eco
	$(call signoff_run,lp,-D variant=lp)

lp-signoff: signoff-lp-metal-eco signoff-lp
	$(call own_check,lp,handoff_records,$(MAKE) --no-print-directory handoff-records,RECORDS|^MISS)
else
grade-layout:
	@$(FAST) grade-layout

signoff-grade: grade-layout signoff-eco
	@$(FAST) grade-signoff

# The ECO-ready base and its metal-only ECO, in a make of their own (GRADE=spare), signed off after the grade
spare-layout:
	@$(SPARE) spare-layout

signoff-spare-grade: spare-layout signoff-grade
	@$(SPARE) spare-signoff

# The power-recovered base and its metal-only ECO (GRADE=lp), signed off last
LP := $(MAKE) --no-print-directory GRADE=lp
lp-layout:
	@$(LP) lp-layout

signoff-lp-grade: lp-layout $(if $(filter compare,$(SIGNOFF_RELEASED)),,signoff-spare-grade)
	@$(LP) lp-signoff

# The six released configurations rebuilt to GDS, each with its ECO, and their final DEFs compared with their
# releases'
released-base:
	@$(MAKE) --no-print-directory gds eco-layout

released-fast:
	@$(FAST) gds eco-layout

released-spare:
	@$(SPARE) gds eco-layout

released: released-base released-fast released-spare
	$(call own_check,.,released,sha256sum -c runs/released_defs.sha256,: (OK|FAILED))
endif

# An own check must fail where its log holds no summary line, although its command passed.
.PHONY: own-check-test own-check-empty
own-check-test:
	@mkdir -p build
	@if $(MAKE) --no-print-directory own-check-empty > build/own_check_test.log 2>&1; then \
	  echo "an own check passed without a summary line"; exit 1; \
	fi
	@grep -q "empty: RESULT FAIL (no summary line in the log)" build/own_check_test.log
	@echo "an own check without a summary line fails: as expected"

own-check-empty:
	$(call own_check,own_check_test,empty,true,^NEVER)

# The summary must fail where one own check failed, and where one sign-off failed; it must say OPEN, and exit 0,
# where one sign-off is open and everything else passed.
.PHONY: signoff-summary-test
signoff-summary-test:
	@mkdir -p build
	@if python3 scripts/signoff_summary.py --checks tests/cases/signoff_summary/checks \
	    --signoff tests/cases/signoff_summary/signoff > build/signoff_summary_test.log 2>&1; then \
	  echo "the summary passed a run whose ECO scan check failed"; exit 1; \
	fi
	@grep -q "^  FAIL (exit 1) scan .*SCAN FAIL" build/signoff_summary_test.log
	@grep -q "^SIGNOFF SUMMARY FAIL: 1 items not passed" build/signoff_summary_test.log
	@rm -rf build/signoff_summary_open && cp -r tests/cases/signoff_summary build/signoff_summary_open
	@echo "RESULT PASS" > build/signoff_summary_open/checks/eco/scan.txt
	@sed -i 's/"verdict": "PASS", "release": true/"verdict": "OPEN"/' build/signoff_summary_open/signoff/$(DESIGN_TOP)-eco/report.json
	@python3 scripts/signoff_summary.py --checks build/signoff_summary_open/checks \
	    --signoff build/signoff_summary_open/signoff > build/signoff_summary_open.log 2>&1 \
	  || { echo "the summary failed a run whose one open sign-off has every failed item on its pending list"; exit 1; }
	@grep -q "^SIGNOFF SUMMARY OPEN: .*signed off: eco$$" build/signoff_summary_open.log
	@sed -i 's/"verdict": "OPEN"/"verdict": "FAIL"/' build/signoff_summary_open/signoff/$(DESIGN_TOP)-eco/report.json
	@if python3 scripts/signoff_summary.py --checks build/signoff_summary_open/checks \
	    --signoff build/signoff_summary_open/signoff > build/signoff_summary_fail.log 2>&1; then \
	  echo "the summary passed a run whose ECO sign-off failed"; exit 1; \
	fi
	@grep -q "^SIGNOFF SUMMARY FAIL: 1 items not passed" build/signoff_summary_fail.log
	@echo "the summary refuses a failed own check and a failed sign-off, and calls an open one open: as expected"

# Hand-off views of both revisions, built beside the sign-offs, then their proofs and run records
.PHONY: signoff-views signoff-handoff
signoff-views: gds eco-layout
	$(call own_check,.,handoff,$(MAKE) --no-print-directory handoff,CHECK|^MISS)

signoff-handoff: proof-sec proof-equiv signoff-eco signoff-views
	$(call own_check,.,handoff_records,$(MAKE) --no-print-directory handoff-records,RECORDS|^MISS)

signoff-base: gds checks-base
	$(call signoff_run,base,)

signoff-eco: signoff-base eco-layout checks-eco checks-eco-proofs
	$(call signoff_run,eco,-D variant=eco)
