# Repair branches of the ECO stages, each run on the grade's patch with a raised margin

# A test folder and patch of their own can stand in for the ECO's, as ECO_BASE can for the base, and other
# settings for the margins' files.
MARGIN_TESTS ?= $(ECO)
MARGIN_TEST_PATCH ?= $(ECO)/patch.tcl

.PHONY: metal-hold-repair-test eco-setup-repair-test

# The metal-only stage must take a free spare hold buffer for a 35 ps hold margin on the D net of the
# synchronizer's second stage, leave it where the base placed it, put it between that net and the D pin, and
# count it in the repair buffers and the spare plan.
HOLD_TEST := $(MARGIN_TESTS)/hold_test
HOLD_SETTINGS ?= tests/cases/metal_hold/hold_margin.tcl
HOLD_LOG := $(HOLD_TEST)/logs/metal_patch.log
metal-hold-repair-test: $(MARGIN_TEST_PATCH) $(ECO_BASE)/final.odb
	@test "$(GRADE)" = spare || { echo "$@ needs GRADE=spare"; exit 1; }
	@mkdir -p $(HOLD_TEST)/logs
	@env FLOW_BUILD=$(HOLD_TEST) ECO_BASE=$(ECO_BASE) METAL_PATCH=$(MARGIN_TEST_PATCH) \
	    FLOW_SETTINGS=$(HOLD_SETTINGS) \
	    /usr/bin/time -f "metal_patch %e s %M kB" -o $(HOLD_TEST)/logs/metal_patch.time \
	    $(LAYOUT) flow/metal_patch.tcl > $(HOLD_LOG) 2>&1 \
	  || { grep -h "FLOW FAIL\|rror" $(HOLD_LOG) | tail -20; echo "the metal-only stage failed with a hold margin"; exit 1; }
	@grep "for hold repair of\|^Repair buffers\|^Spares used HB1xp67" $(HOLD_LOG)
	@grep "^HB1xp67 " $(HOLD_TEST)/reports/spare_plan.txt
	@stable=$$(awk '/u_edge_order_sync\.stable/ { print $$2 }' $(HOLD_TEST)/reports/register_map.txt); \
	  grep -q "^Spare spare_[a-z0-9_]*_HB1xp67_[0-9]* for hold repair of $$stable/D (HB1xp67)" $(HOLD_LOG)
	@test $$(grep -c " for hold repair of " $(HOLD_LOG)) -eq 1
	@test "$$(grep -c " for \(slew\|hold\) repair of " $(HOLD_LOG))" = "$$(sed -n 's/^Repair buffers: //p' $(HOLD_LOG))"
	@grep -q "^Spares used HB1xp67 *1," $(HOLD_LOG)
	@grep -q "^HB1xp67 *1 cells" $(HOLD_TEST)/reports/spare_plan.txt
	@! grep -q "^SHORT" $(HOLD_TEST)/reports/spare_plan.txt
	@python3 tests/cases/metal_hold/spare_in_place.py $(ECO_BASE)/final.def $(HOLD_TEST)/patched.def \
	  $(HOLD_TEST)/reports/spares_used.txt --type HB1xp67
	@cat $(HOLD_TEST)/logs/metal_patch.time
	@echo "the metal-only stage repairs a hold miss on a spare hold buffer and counts it: as expected"

# The grade's ECO stage must find a setup miss of its 10 ps margin, and its repair must add more cells than it
# does without the margin, and no more than the cell limit leaves.
SETUP_TEST := $(MARGIN_TESTS)/setup_test
SETUP_SETTINGS ?= tests/cases/eco_repair/setup_margin.tcl
setup_log = $(SETUP_TEST)/$(1)/logs/eco_place.log
eco-setup-repair-test: $(MARGIN_TEST_PATCH) $(ECO_BASE)/final.odb
	@test "$(GRADE)" = fast || { echo "$@ needs GRADE=fast"; exit 1; }
	@for run in grade:$(FLOW_SETTINGS) margin:$(SETUP_SETTINGS); do \
	  settings=$${run#*:}; \
	  run=$(SETUP_TEST)/$${run%%:*}; \
	  mkdir -p $$run/logs; \
	  cp $(MARGIN_TEST_PATCH) $$run/patch.tcl; \
	  env FLOW_BUILD=$$run ECO_BASE=$(ECO_BASE) FLOW_SETTINGS=$$settings \
	      /usr/bin/time -f "eco_place %e s %M kB" -o $$run/logs/eco_place.time \
	      $(LAYOUT) flow/eco_place.tcl > $$run/logs/eco_place.log 2>&1 \
	    || { grep -h "FLOW FAIL\|rror" $$run/logs/eco_place.log | tail -20; echo "the ECO stage failed with $$settings"; exit 1; }; \
	done
	@grep -H "^Repair: \|^Repair added [0-9]" $(call setup_log,grade) $(call setup_log,margin)
	@grep "^Repair added .* before " $(call setup_log,margin)
	@grep -q "^Repair: slew and capacitance of new nets, " $(call setup_log,grade)
	@grep -q "^Repair: [A-Z]* max -*[0-9.]* ps.*, [0-9]* cells of the limit left" $(call setup_log,margin)
	@before=$$(sed -n 's/^Repair added \([0-9]*\) cells$$/\1/p' $(call setup_log,grade)); \
	  after=$$(sed -n 's/^Repair added \([0-9]*\) cells$$/\1/p' $(call setup_log,margin)); \
	  left=$$(sed -n 's/^Repair: .*, \([0-9]*\) cells of the limit left$$/\1/p' $(call setup_log,margin)); \
	  echo "repair added $$before cells without the margin, $$after with it, $$left left under the limit"; \
	  test -n "$$before" -a -n "$$after" -a -n "$$left" && test $$after -gt $$before -a $$after -le $$left
	@cat $(SETUP_TEST)/*/logs/eco_place.time $(SETUP_TEST)/margin/reports/eco_place_timing.txt
	@echo "the ECO stage repairs a setup miss within its cell limit: as expected"
