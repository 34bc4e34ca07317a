# Proofs of the power-recovered revision against the released RTL

LP_PROOF := build/lp_proof
LP_NETLIST := $(BUILD)/equiv/scan_stitch_functional.v
LP_RELEASED_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
LP_WRAPPER_PROOF = python3 scripts/lp_wrapper_proof.py

# Proof views of the netlist
# The front end's data gate is in the released RTL too, so it stays a gate on both sides.
LP_PROOF_VIEW = python3 scripts/lp_proof_view.py
LP_BANK_ENABLES := --bank-gates-as-enables --keep-gate u_front_end.u_data_gate.u_icg

# The AHB read data register's gate drives the bank next to ahb_hrdata
LP_LATE_BANK_GATE := u_regs.u_read_gate.u_icg
LP_LATE_BANK_POINT := ahb_hrdata[0]

.PHONY: lp-equiv lp-equiv-gates lp-wrapper-proofs lp-equiv-refute-test
ifeq ($(GRADE),lp)

# Block proof
# The netlist is compared with the released RTL in functional mode, cut at the SRAM wrappers. In the view each
# macro runs on the ungated clock with its own select, so the macros are compared at the wrappers' ports, and
# each register-bank gate becomes an enable of its flip-flops.
lp-equiv: $(LP_NETLIST)
	@mkdir -p $(LP_PROOF)
	@$(LP_PROOF_VIEW) --open-macros $(LP_BANK_ENABLES) $(LP_NETLIST) $(LP_PROOF)/block_view.v
	@DESIGN_FILES="$(LP_RELEASED_FILES)" $(EQUIVALENCE) $(LP_PROOF)/block $(LP_PROOF)/block_view.v

# Macro gates open on every selected edge
# The netlist with each macro select ANDed with its gate's enable is compared from reset with the RTL whose
# wrappers have no gate, so any reachable selected edge with the gate closed is a difference at a macro select.
LP_OPEN_FILES = $(shell python3 -c 'import json; print(" ".join("$(LP_PROOF)/open_rtl/" + f.rsplit("/", 1)[1] \
  if "/frc_sram_" in f else f for f in json.load(open("$(DESIGN)"))["files"]))')
lp-equiv-gates: $(LP_NETLIST)
	@mkdir -p $(LP_PROOF)
	@python3 scripts/lp_open_wrappers.py $(LP_PROOF)/open_rtl
	@$(LP_PROOF_VIEW) $(LP_NETLIST) $(LP_PROOF)/gates_view.v
	@DESIGN_FILES="$(LP_OPEN_FILES)" EQUIV_RESET="core_rst_n=0 fabric_rst_n=0" \
	  $(EQUIVALENCE) $(LP_PROOF)/gates $(LP_PROOF)/gates_view.v

# Each gated wrapper against its released wrapper
lp-wrapper-proofs:
	@$(LP_WRAPPER_PROOF) --gated $(BUILD)/rtl --out $(LP_PROOF)/wrappers

# A macro gate opened one cycle late must be refuted at the wrapper's read data, and a register-bank gate opened
# one cycle late at the port that its bank drives.
lp-equiv-refute-test: $(LP_NETLIST)
	@python3 tests/cases/lp_equiv/late_macro_gate.py $(BUILD)/rtl $(LP_PROOF)/late_macro_gate/rtl
	@$(LP_WRAPPER_PROOF) --gated $(LP_PROOF)/late_macro_gate/rtl --out $(LP_PROOF)/late_macro_gate --refute read_data
	@python3 tests/cases/lp_equiv/late_bank_gate.py $(LP_NETLIST) $(LP_LATE_BANK_GATE) $(LP_PROOF)/late_bank_gate.v
	@$(LP_PROOF_VIEW) --open-macros $(LP_BANK_ENABLES) $(LP_PROOF)/late_bank_gate.v $(LP_PROOF)/late_bank_gate_view.v
	@DESIGN_FILES="$(LP_RELEASED_FILES)" EQUIV_EXPECT_POINT="$(LP_LATE_BANK_POINT)" \
	  $(EQUIVALENCE_MUST_REFUTE) $(LP_PROOF)/late_bank_gate $(LP_PROOF)/late_bank_gate_view.v

else
lp-equiv lp-equiv-gates lp-wrapper-proofs lp-equiv-refute-test:
	@$(MAKE) --no-print-directory GRADE=lp $@
endif
