# The 1 GHz grade
design = "design_fast.json"

[files]
synth = "build/fast/synth.v"
def = "build/fast/final.def"
gds = "build/fast/final.gds"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[8]"]
reason = "CONTROL bit 8 (edge_order) belongs to the ECO revision and reads 0 in the base, whose RTL the grade takes"
