# Hand-off views of the routed block
# HANDOFF_FROM may name another folder that holds final.odb, final.v and final.gds.
HANDOFF ?= build/handoff
HANDOFF_FROM ?= $(BUILD)
HANDOFF_CORNERS := $(shell sed -n 's/^set corners {\(.*\)}$$/\1/p' flow/config)
HANDOFF_MODES := $(basename $(notdir $(wildcard constraints/*.sdc)))
HANDOFF_VIEWS := $(addprefix $(DESIGN_TOP),.gds .lef .v $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))
HANDOFF_RUN = FLOW_BUILD=$(HANDOFF)/work HANDOFF_DIR=$(HANDOFF) HANDOFF_DATABASE=$(HANDOFF_FROM)/final.odb
HANDOFF_CHECK = python3 scripts/check_handoff.py --dir $(HANDOFF) --top $(DESIGN_TOP) \
  --corners $(HANDOFF_CORNERS) --modes $(HANDOFF_MODES) --timer "$(LAYOUT)"

.PHONY: handoff handoff-test
handoff: $(HANDOFF)/manifest.txt
	@mkdir -p $(HANDOFF)/logs
	@$(HANDOFF_CHECK) > $(HANDOFF)/logs/check.log 2>&1; status=$$?; cat $(HANDOFF)/logs/check.log; exit $$status

$(HANDOFF)/$(DESIGN_TOP).gds: $(HANDOFF_FROM)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/$(DESIGN_TOP).v: $(HANDOFF_FROM)/final.odb
	@mkdir -p $(@D)
	cp $(HANDOFF_FROM)/final.v $@

$(HANDOFF)/$(DESIGN_TOP).lef: $(HANDOFF_FROM)/final.odb flow/handoff.tcl flow/config flow/setup.tcl
	@mkdir -p $(HANDOFF)/logs
	$(HANDOFF_RUN) $(LAYOUT) flow/handoff.tcl > $(HANDOFF)/logs/lef.log 2>&1 \
	  || (grep -h "FLOW FAIL\|rror" $(HANDOFF)/logs/lef.log | tail -20; exit 1)

# One session for each corner, which writes both its views
$(HANDOFF)/$(DESIGN_TOP)_%.lib $(HANDOFF)/$(DESIGN_TOP)_%.spef: $(HANDOFF_FROM)/final.odb flow/handoff_corner.tcl $(LAYOUT_COMMON)
	@mkdir -p $(HANDOFF)/logs
	HANDOFF_CORNER=$* $(HANDOFF_RUN) $(LAYOUT) flow/handoff_corner.tcl > $(HANDOFF)/logs/corner_$*.log 2>&1 \
	  || (grep -h "FLOW FAIL\|rror" $(HANDOFF)/logs/corner_$*.log | tail -20; exit 1)

$(HANDOFF)/$(DESIGN_TOP)_%.sdc: constraints/%.sdc flow/handoff_mode.tcl $(LAYOUT_COMMON) \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(DESIGN_TOP)_$(corner).spef)
	HANDOFF_MODE=$* $(HANDOFF_RUN) $(LAYOUT) flow/handoff_mode.tcl > $(HANDOFF)/logs/mode_$*.log 2>&1 \
	  || (grep -h "FLOW FAIL\|rror" $(HANDOFF)/logs/mode_$*.log | tail -20; exit 1)

# Each session takes THREADS threads, so they run one at a time even under make -j.
.NOTPARALLEL: $(HANDOFF)/manifest.txt
$(HANDOFF)/manifest.txt: $(addprefix $(HANDOFF)/,$(HANDOFF_VIEWS))
	@cd $(HANDOFF) && { echo "# file bytes sha256"; \
	  for view in $(HANDOFF_VIEWS); do echo "$$view $$(stat -c %s $$view) $$(sha256sum $$view | cut -d' ' -f1)"; done; } > $(@F)

# The check must refuse a LEF with one pin renamed.
handoff-test: $(HANDOFF)/manifest.txt
	@mkdir -p $(HANDOFF)/work
	@sed -f tests/cases/handoff_check/rename_pin.sed $(HANDOFF)/$(DESIGN_TOP).lef > $(HANDOFF)/work/rename_pin.lef
	@if cmp -s $(HANDOFF)/$(DESIGN_TOP).lef $(HANDOFF)/work/rename_pin.lef; then echo "rename_pin.sed changed no pin"; exit 1; fi
	@if $(HANDOFF_CHECK) --lef $(HANDOFF)/work/rename_pin.lef > $(HANDOFF)/logs/check_test.log 2>&1; then \
	  echo "check_handoff passed a LEF with a renamed pin"; exit 1; \
	fi
	@grep "^MISS\|HANDOFF CHECK" $(HANDOFF)/logs/check_test.log
	@grep -q "^MISS LEF pins against netlist ports: 1 missing (trap_ready); 1 not in the netlist (trap_ready_renamed)" \
	  $(HANDOFF)/logs/check_test.log
	@echo "check_handoff refuses a LEF with a renamed pin: as expected"
