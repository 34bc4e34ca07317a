# Macro clock gates of the power-recovered base: every macro clock pin reaches its own wrapper's gate through
# buffers alone

CHECK_MACRO_GATES = openroad -no_init -no_splash -exit scripts/macro_gates.tcl

ifeq ($(GRADE),lp)
.PHONY: check-macro_gates-lp check-macro-gates-test

check-macro_gates-lp: $(BUILD)/final.odb
	$(call own_check,lp,macro_gates,MACRO_GATES_DEF=$(BUILD)/final.def $(CHECK_MACRO_GATES),^(PASS|MISS|MACRO GATES))

# The metal-only ECO leaves the tree as it is, so its macros stay behind their gates.
.PHONY: check-macro_gates-lp-metal-eco
check-macro_gates-lp-metal-eco: $(ECO)/final.odb
	$(call own_check,lp-metal-eco,macro_gates,MACRO_GATES_DEF=$(ECO)/final.def $(CHECK_MACRO_GATES),^(PASS|MISS|MACRO GATES))

checks-lp: check-macro_gates-lp
checks-lp-metal-eco: check-macro_gates-lp-metal-eco

# The check must fail where the placement stack's clock buffer hangs on a plain register leaf.
check-macro-gates-test: $(BUILD)/final.odb
	@mkdir -p $(BUILD)/macro_gates_test
	@python3 tests/cases/macro_gates/plain_leaf.py $(BUILD)/final.def $(BUILD)/macro_gates_test/plain_leaf.def
	@if MACRO_GATES_DEF=$(BUILD)/macro_gates_test/plain_leaf.def $(CHECK_MACRO_GATES) \
	    > $(BUILD)/macro_gates_test/plain_leaf.log 2>&1; then \
	  echo "the macro gate check passed a macro on a plain leaf"; exit 1; \
	fi
	@grep "^MISS\|^MACRO GATES" $(BUILD)/macro_gates_test/plain_leaf.log
	@grep -q "^MISS gated through buffers only: 1 of [0-9]* not: u_front_end.u_expander.u_stack.u_macro reaches port core_clk through sram_clkbuf_" \
	  $(BUILD)/macro_gates_test/plain_leaf.log
	@test $$(grep -c "^MISS" $(BUILD)/macro_gates_test/plain_leaf.log) -eq 1
	@echo "the macro gate check refuses a macro on a plain leaf: as expected"
endif
