# Metal-only ECO: the edge-order patch on the spare cells of the ECO-ready base, by wiring alone
design = "build/spare/eco/design.json"

[files]
synth = "build/spare/eco/synth.v"
def = "build/spare/eco/final.def"
gds = "build/spare/eco/final.gds"

# The four new registers are spare flops that keep their spare names, so the clock tree, the chains and the
# base layers compare by name with nothing excepted.
[frozen]
start = "build/spare/final.def"
keep = ["base_layers", "clock_tree", "pins", "outline"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "a metal-only change: the base layers of the ECO-ready base and every mask from V5 up stay as they are"

[[crossing]]
scheme = "synchroniser"
from = ["spare_registers_SDFHx1_42"]
reason = "CONTROL.edge_order, on a spare flop of the register block, into the core through its own two-flop synchronizer on two spare flops; the header copies it only after the enable has settled"
