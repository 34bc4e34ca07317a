# Hand-off views of the routed block: both 800 MHz revisions, or the 1 GHz grade and its ECO under GRADE=fast
# Each revision's views go to a folder of its own under HANDOFF, and the grade's ECO to one under the grade's.
# HANDOFF_FROM_base, HANDOFF_FROM_eco, HANDOFF_FROM_fast and HANDOFF_FROM_fast-eco may name other folders that
# hold final.odb, final.v and final.gds, for example copies kept while the layout is rebuilt.
HANDOFF ?= build/handoff
HANDOFF_REVISIONS := $(if $(filter fast,$(GRADE)),fast fast-eco,$(if $(filter spare,$(GRADE)),spare metal-eco,$(if $(filter lp,$(GRADE)),lp lp-metal-eco,base eco)))
HANDOFF_FROM_base ?= $(BUILD)
HANDOFF_FROM_eco ?= $(ECO)
HANDOFF_FROM_fast ?= $(BUILD)
HANDOFF_FROM_fast-eco ?= $(ECO)
HANDOFF_FROM_spare ?= $(BUILD)
HANDOFF_FROM_metal-eco ?= $(ECO)
HANDOFF_FROM_lp ?= $(BUILD)
HANDOFF_FROM_lp-metal-eco ?= $(ECO)
# A metal-only ECO's views go under its ECO-ready base's (spare/eco, lp/eco).
handoff_dir = $(HANDOFF)/$(call revision_folder,$(1))
HANDOFF_CORNERS := $(shell sed -n 's/^set corners {\(.*\)}$$/\1/p' flow/config)
HANDOFF_MODES := $(basename $(notdir $(wildcard constraints/*.sdc)))
HANDOFF_VIEWS := $(addprefix $(DESIGN_TOP),.gds .lef .v _pg.v $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))
HANDOFF_CHECK = python3 scripts/check_handoff.py --top $(DESIGN_TOP) --corners $(HANDOFF_CORNERS) --modes $(HANDOFF_MODES) \
  --timer "$(LAYOUT)" --design $(DESIGN) --signoff $(SIGNOFF_CONFIG)
handoff_run = FLOW_BUILD=$(call handoff_dir,$(1))/work HANDOFF_DIR=$(call handoff_dir,$(1)) HANDOFF_DATABASE=$(HANDOFF_FROM_$(1))/final.odb
handoff_failed = (grep -h "FLOW FAIL\|rror" $(1) | tail -20; exit 1)

# The ECO-ready base and its metal-only ECO also hand off their spare lists, and the ECO its mask list.
HANDOFF_EXTRA_spare := $(DESIGN_TOP)_spares.txt
HANDOFF_EXTRA_metal-eco := $(DESIGN_TOP)_spares.txt $(DESIGN_TOP)_masks.txt
HANDOFF_EXTRA_lp := $(HANDOFF_EXTRA_spare)
HANDOFF_EXTRA_lp-metal-eco := $(HANDOFF_EXTRA_metal-eco)

# One revision's views, every session on that revision's final database
define handoff_revision
$(call handoff_dir,$(1))/$(DESIGN_TOP)_spares.txt: $(HANDOFF_FROM_$(1))/final.odb scripts/spare_list.py
	@mkdir -p $$(@D)
	python3 scripts/spare_list.py $(HANDOFF_FROM_$(1))/final.def --chains $(HANDOFF_FROM_$(1))/reports/scan_chains.txt --out $$@

$(call handoff_dir,$(1))/$(DESIGN_TOP)_masks.txt: $(HANDOFF_FROM_$(1))/reports/masks.txt
	@mkdir -p $$(@D)
	cp $$< $$@

$(call handoff_dir,$(1))/$(DESIGN_TOP).gds: $(HANDOFF_FROM_$(1))/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

# The netlist that sign-off and the equivalence proof read, without taps, decaps and fillers
$(call handoff_dir,$(1))/$(DESIGN_TOP).v: $(HANDOFF_FROM_$(1))/final.odb
	@mkdir -p $$(@D)
	cp $(HANDOFF_FROM_$(1))/final.v $$@

$(call handoff_dir,$(1))/$(DESIGN_TOP).lef $(call handoff_dir,$(1))/$(DESIGN_TOP)_pg.v &: $(HANDOFF_FROM_$(1))/final.odb flow/handoff.tcl \
    flow/config flow/setup.tcl $(FLOW_SETTINGS)
	@mkdir -p $(call handoff_dir,$(1))/logs
	$(call handoff_run,$(1)) $(LAYOUT) flow/handoff.tcl > $(call handoff_dir,$(1))/logs/lef.log 2>&1 \
	  || $(call handoff_failed,$(call handoff_dir,$(1))/logs/lef.log)

# One session for each corner, which writes both its views
$(call handoff_dir,$(1))/$(DESIGN_TOP)_%.lib $(call handoff_dir,$(1))/$(DESIGN_TOP)_%.spef: $(HANDOFF_FROM_$(1))/final.odb \
    flow/handoff_corner.tcl $(LAYOUT_COMMON)
	@mkdir -p $(call handoff_dir,$(1))/logs
	HANDOFF_CORNER=$$* $(call handoff_run,$(1)) $(LAYOUT) flow/handoff_corner.tcl > $(call handoff_dir,$(1))/logs/corner_$$*.log 2>&1 \
	  || $(call handoff_failed,$(call handoff_dir,$(1))/logs/corner_$$*.log)

# A mode's file is constraints/MODE.sdc, or for func the grade's own (LAYOUT_COMMON).
$(call handoff_dir,$(1))/$(DESIGN_TOP)_%.sdc: constraints/shift.sdc flow/handoff_mode.tcl $(LAYOUT_COMMON) \
    $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_dir,$(1))/$(DESIGN_TOP)_$(corner).spef)
	HANDOFF_MODE=$$* $(call handoff_run,$(1)) $(LAYOUT) flow/handoff_mode.tcl > $(call handoff_dir,$(1))/logs/mode_$$*.log 2>&1 \
	  || $(call handoff_failed,$(call handoff_dir,$(1))/logs/mode_$$*.log)

# Each session takes THREADS threads, so they run one at a time even under make -j. New views make the old
# records stale, so they go with the old manifest.
.NOTPARALLEL: $(call handoff_dir,$(1))/manifest.txt
$(call handoff_dir,$(1))/manifest.txt: $(addprefix $(call handoff_dir,$(1))/,$(HANDOFF_VIEWS) $(HANDOFF_EXTRA_$(1)))
	@rm -rf $(call handoff_dir,$(1))/records
	@cd $(call handoff_dir,$(1)) && { echo "# file bytes sha256"; \
	  for view in $(HANDOFF_VIEWS) $(HANDOFF_EXTRA_$(1)); do echo "$$$$view $$$$(stat -c %s $$$$view) $$$$(sha256sum $$$$view | cut -d' ' -f1)"; done; } \
	  > $$(@F)
endef
$(foreach revision,$(HANDOFF_REVISIONS),$(eval $(call handoff_revision,$(revision))))

# Both revisions are checked, and the target fails if either check does.
.PHONY: handoff handoff-records handoff-test handoff-records-test handoff-records-open-test
.NOTPARALLEL: handoff
handoff_check = $(HANDOFF_CHECK) --dir $(call handoff_dir,$(1)) --revision $(1) > $(call handoff_dir,$(1))/check.txt 2>&1 || status=1
handoff: $(foreach revision,$(HANDOFF_REVISIONS),$(call handoff_dir,$(revision))/manifest.txt)
	@status=0; $(foreach revision,$(HANDOFF_REVISIONS),$(call handoff_check,$(revision)); \
	  echo "== $(revision)"; cat $(call handoff_dir,$(revision))/check.txt;) exit $$status

# Proofs and run records, added after both sign-offs and listed in each revision's manifest
# handoff_records takes the revision, its hand-off folder and the build folder that holds the sign-off outputs.
HANDOFF_RECORDS_FROM ?= build
HANDOFF_OWN_CHECKS_base := placement vt clock scan reset power_sources pins
HANDOFF_OWN_CHECKS_eco := $(HANDOFF_OWN_CHECKS_base) eco_equiv eco_check
HANDOFF_OWN_CHECKS_fast := $(HANDOFF_OWN_CHECKS_base)
HANDOFF_OWN_CHECKS_fast-eco := $(HANDOFF_OWN_CHECKS_eco)
HANDOFF_OWN_CHECKS_spare := $(HANDOFF_OWN_CHECKS_base)
HANDOFF_OWN_CHECKS_metal-eco := $(HANDOFF_OWN_CHECKS_eco) wiring masks
HANDOFF_OWN_CHECKS_lp := $(HANDOFF_OWN_CHECKS_base) macro_gates
HANDOFF_OWN_CHECKS_lp-metal-eco := $(HANDOFF_OWN_CHECKS_metal-eco) macro_gates
handoff_records = python3 scripts/handoff_records.py --dir $(2) --signoff $(3)/signoff/$(DESIGN_TOP)-$(1)/report.json \
  --tie $(2)/$(DESIGN_TOP).gds=$(HANDOFF_FROM_$(1))/final.gds --tie $(HANDOFF_FROM_$(1))/final.def \
  --record sec.txt=$(3)/checks/sec.txt \
  --record equiv.txt=$(3)/checks/$(if $(filter fast%,$(1)),fast/,$(if $(filter spare metal-eco,$(1)),spare/,$(if $(filter lp%,$(1)),lp/)))equiv.txt \
  $(foreach check,$(HANDOFF_OWN_CHECKS_$(1)),--record checks/$(check).txt=$(3)/checks/$(call revision_folder,$(1))/$(check).txt) \
  $(if $(filter %eco,$(1)),--record eco_equiv_proof.json=$(HANDOFF_FROM_$(1))/proof/report.json \
    --record disturbance.txt=$(HANDOFF_FROM_$(1))/reports/disturbance.txt)

handoff-records: $(foreach revision,$(HANDOFF_REVISIONS),$(call handoff_dir,$(revision))/manifest.txt)
	@status=0; $(foreach revision,$(HANDOFF_REVISIONS),echo "== $(revision)"; \
	  $(call handoff_records,$(revision),$(call handoff_dir,$(revision)),$(HANDOFF_RECORDS_FROM)) || status=1; \
	  $(call handoff_check,$(revision)); grep "^MISS\|^PASS manifest\|^HANDOFF CHECK" $(call handoff_dir,$(revision))/check.txt;) \
	  exit $$status

# The check must refuse a LEF with one pin renamed, and a supply-pin netlist in which one cell has lost its
# ground pin.
HANDOFF_TEST_REVISION ?= base
handoff_test_dir := $(HANDOFF)/$(HANDOFF_TEST_REVISION)
handoff_test_check = $(HANDOFF_CHECK) --dir $(handoff_test_dir) --revision $(HANDOFF_TEST_REVISION)
handoff-test: $(handoff_test_dir)/manifest.txt
	@mkdir -p $(handoff_test_dir)/work $(handoff_test_dir)/logs
	@sed -f tests/cases/handoff_check/rename_pin.sed $(handoff_test_dir)/$(DESIGN_TOP).lef > $(handoff_test_dir)/work/rename_pin.lef
	@if cmp -s $(handoff_test_dir)/$(DESIGN_TOP).lef $(handoff_test_dir)/work/rename_pin.lef; then \
	  echo "rename_pin.sed changed no pin"; exit 1; \
	fi
	@if $(handoff_test_check) --lef $(handoff_test_dir)/work/rename_pin.lef > $(handoff_test_dir)/logs/check_rename_pin.log 2>&1; then \
	  echo "check_handoff passed a LEF with a renamed pin"; exit 1; \
	fi
	@grep "^MISS\|^HANDOFF CHECK" $(handoff_test_dir)/logs/check_rename_pin.log
	@grep -q "^MISS LEF pins against netlist ports: 1 missing (trap_ready); 1 not in the netlist (trap_ready_renamed)" \
	  $(handoff_test_dir)/logs/check_rename_pin.log
	@python3 tests/cases/handoff_check/cut_ground.py $(handoff_test_dir)/$(DESIGN_TOP)_pg.v $(handoff_test_dir)/work/cut_ground_pg.v \
	  > $(handoff_test_dir)/work/cut_ground.txt
	@if $(handoff_test_check) --pg-netlist $(handoff_test_dir)/work/cut_ground_pg.v \
	    > $(handoff_test_dir)/logs/check_cut_ground.log 2>&1; then \
	  echo "check_handoff passed a supply-pin netlist with a cell off ground"; exit 1; \
	fi
	@grep "^MISS\|^HANDOFF CHECK" $(handoff_test_dir)/logs/check_cut_ground.log
	@grep -qF "MISS supply-pin netlist supplies: 1 cells lack a supply ($$(cat $(handoff_test_dir)/work/cut_ground.txt) VSS)" \
	  $(handoff_test_dir)/logs/check_cut_ground.log
	@echo "check_handoff refuses a LEF with a renamed pin and a cell off ground: as expected"

# The records step must stop and name the file when a sign-off output is missing, and leave the folder as it was.
# It must also refuse a check whose result is a failure, here the power sources of tests/cases/handoff_check/records.
handoff-records-test: $(handoff_test_dir)/manifest.txt
	@mkdir -p $(handoff_test_dir)/logs $(handoff_test_dir)/work/no_records
	@cp $(handoff_test_dir)/manifest.txt $(handoff_test_dir)/work/manifest_before.txt
	@if $(call handoff_records,$(HANDOFF_TEST_REVISION),$(handoff_test_dir),$(handoff_test_dir)/work/no_records) \
	    > $(handoff_test_dir)/logs/records_missing.log 2>&1; then \
	  echo "handoff_records passed without any sign-off output"; exit 1; \
	fi
	@grep "^MISS\|^RECORDS" $(handoff_test_dir)/logs/records_missing.log
	@grep -q "^MISS sign-off report: $(handoff_test_dir)/work/no_records/signoff/$(DESIGN_TOP)-$(HANDOFF_TEST_REVISION)/report.json is missing" \
	  $(handoff_test_dir)/logs/records_missing.log
	@cmp -s $(handoff_test_dir)/manifest.txt $(handoff_test_dir)/work/manifest_before.txt \
	  || (echo "handoff_records changed the manifest although it failed"; exit 1)
	@rm -rf $(handoff_test_dir)/work/records_test && mkdir -p $(handoff_test_dir)/work/records_test
	@cp $(handoff_test_dir)/manifest.txt $(handoff_test_dir)/work/records_test/
	@ln -s $(abspath $(handoff_test_dir)/$(DESIGN_TOP).gds) $(handoff_test_dir)/work/records_test/
	@if $(call handoff_records,base,$(handoff_test_dir)/work/records_test,tests/cases/handoff_check/records) \
	    > $(handoff_test_dir)/logs/records_failed_check.log 2>&1; then \
	  echo "handoff_records passed a failed check"; exit 1; \
	fi
	@grep "^MISS\|^RECORDS" $(handoff_test_dir)/logs/records_failed_check.log
	@grep -q "^MISS checks/power_sources.txt: 1 failing lines, such as 'RESULT FAIL'" \
	  $(handoff_test_dir)/logs/records_failed_check.log
	@echo "handoff_records stops on a missing sign-off output and refuses a failed check: as expected"

# The records must call a sign-off that says OPEN open, with every record in place, and refuse one that says FAIL.
# The report is a short one made for this test, in the sign-off's report format; it needs no build.
HANDOFF_OPEN_TEST := build/handoff_records_open
handoff_open_records = python3 scripts/handoff_records.py --dir $(HANDOFF_OPEN_TEST)/views --signoff $(1) \
  --record checks/vt.txt=tests/cases/signoff_summary/checks/base/vt.txt
handoff-records-open-test:
	@rm -rf $(HANDOFF_OPEN_TEST) && mkdir -p $(HANDOFF_OPEN_TEST)/views && touch $(HANDOFF_OPEN_TEST)/views/manifest.txt
	@$(call handoff_open_records,tests/cases/handoff_check/open/report.json) > $(HANDOFF_OPEN_TEST)/open.log 2>&1 \
	  || { cat $(HANDOFF_OPEN_TEST)/open.log; echo "handoff_records failed an open sign-off with every record in place"; exit 1; }
	@grep -q "^OPEN sign-off verdict: SIGNOFF OPEN ocarina_frc-lp-metal-eco" $(HANDOFF_OPEN_TEST)/open.log
	@grep -q "^RECORDS OPEN: 1 records passed; the sign-off is open, not signed off" $(HANDOFF_OPEN_TEST)/open.log
	@sed 's/"verdict": "OPEN"/"verdict": "FAIL"/' tests/cases/handoff_check/open/report.json > $(HANDOFF_OPEN_TEST)/failed.json
	@if $(call handoff_open_records,$(HANDOFF_OPEN_TEST)/failed.json) > $(HANDOFF_OPEN_TEST)/failed.log 2>&1; then \
	  echo "handoff_records passed a failed sign-off"; exit 1; \
	fi
	@grep -q "^MISS sign-off verdict: SIGNOFF FAIL ocarina_frc-lp-metal-eco" $(HANDOFF_OPEN_TEST)/failed.log
	@grep -q "^RECORDS FAIL: 1 misses" $(HANDOFF_OPEN_TEST)/failed.log
	@echo "handoff_records calls an open sign-off open and refuses a failed one: as expected"
