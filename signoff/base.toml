# Base revision
design = "design.json"

[files]
synth = "build/flow/synth.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[8]"]
reason = "CONTROL bit 8 (edge_order) belongs to the ECO revision and reads 0 in the base"
