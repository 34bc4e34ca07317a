# ECO-ready base: the base RTL with the key registers that the edge-order change reads, and spare cells
design = "design.json"

[files]
synth = "build/spare/synth.v"
def = "build/spare/final.def"
gds = "build/spare/final.gds"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[8]"]
reason = "CONTROL bit 8 (edge_order) belongs to the ECO revision and reads 0 in the base"
