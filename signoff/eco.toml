# ECO revision: the edge-order patch applied by make to a copy of the RTL,
# implemented as a script on the routed base database
design = "build/eco/design.json"

[files]
synth = "build/eco/synth.v"
def = "build/eco/final.def"
gds = "build/eco/final.gds"

[frozen]
start = "build/flow/final.def"
keep = ["pins", "outline"]
reason = "the ECO adds the edge-order compare and its control bit on the routed base; the clock tree and macros stay where they are"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.control_edge_order"]
reason = "CONTROL.edge_order into the core through its own two-flop synchronizer; the header copies it only after the enable has settled"
