# Sign-off of the 1 GHz grade: the base revision's RTL laid out anew with the core clock at 1.0 ns
include = ["signoff/ocarina_frc_fast.limits.toml", "signoff/block.toml", "signoff/power_sources.toml"]
name = "ocarina_frc-fast"
design = "design_fast.json"

[vars]
# The grade's build folder
grade = "build/fast"

[files]
synth = "$grade/synth.v"
def = "$grade/final.def"
gds = "$grade/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fast/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[8]"]
reason = "CONTROL bit 8 (edge_order) belongs to the ECO revision and reads 0 in the base, whose RTL the grade takes"
