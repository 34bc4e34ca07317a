# Power-recovered ECO-ready base: the base RTL with its macro and register-bank clock gates, the key registers of
# the edge-order change kept, and spare cells
design = "build/lp/design.json"

[files]
synth = "build/lp/synth.v"
def = "build/lp/final.def"
gds = "build/lp/final.gds"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[8]"]
reason = "CONTROL bit 8 (edge_order) belongs to the ECO revision and reads 0 in the base"
