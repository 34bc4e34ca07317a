# Tool commands of the implementation flow, included by the top Makefile

THREADS ?= 4

# Synthesis
SYNTHESIZE = gatesyn tools/synth.tcl
export ASAP7_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
export TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export CELL_LEF := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef
export MACRO_LIBS := $(foreach m,fakeram_256x128 fakeram_256x64 fakeram7_128x64,$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export MACRO_LEFS := $(foreach m,fakeram_256x128 fakeram_256x64 fakeram7_128x64,$(PLATFORM_DIR)/lef/$(m).lef)
export SIGNOFF_SDC_DIR := /opt/signoff
export THREADS

# Layout
LAYOUT = laypnr -threads $(THREADS) -no_splash -exit
export LAYOUT_HOOKS := tools/hooks

# Equivalence
# The placed block proves in about 40 s at 4 threads, so a run past ten minutes counts as a failure. A netlist
# that must be refuted gets the same budget, because eqcheck took 160 to 180 s to find a trace on this block
# even for a gate next to a register or a port, and had none after 150 s. A netlist that must only not pass gets
# one minute.
EQUIVALENCE = EQUIV_BUDGET=600 tools/equiv.sh prove
EQUIVALENCE_MUST_REFUTE = EQUIV_BUDGET=600 tools/equiv.sh refute
EQUIVALENCE_MUST_NOT_PASS = EQUIV_BUDGET=60 tools/equiv.sh no-pass

# Gate-level simulation of the final netlist
# The command is followed by the top module, a file list and plusargs.
export NETLIST_SIM := poppy sim -nospecify --threads $(THREADS) --top
