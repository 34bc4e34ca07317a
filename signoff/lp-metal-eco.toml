# Metal-only ECO on the power-recovered base: the edge-order patch on its spare cells, by wiring alone
design = "build/lp/eco/design.json"

[files]
synth = "build/lp/eco/synth.v"
def = "build/lp/eco/final.def"
gds = "build/lp/eco/final.gds"

# The new registers are spare flops that keep their spare names, so the clock tree, the chains and the base
# layers compare by name with nothing excepted.
[frozen]
start = "build/lp/final.def"
keep = ["base_layers", "clock_tree", "pins", "outline"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "a metal-only change: the base layers of the power-recovered base and every mask from V5 up stay as they are"

[[crossing]]
scheme = "synchroniser"
from = ["spare_registers_SDFHx1_42"]
reason = "CONTROL.edge_order, on a spare flop of the register block, into the core through its own two-flop synchronizer on two spare flops; the header copies it only after the enable has settled"
