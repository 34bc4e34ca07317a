# Sign-off of the 1 GHz grade: the base revision's RTL laid out anew with the core clock at 1.0 ns, and its
# ECO revision on that layout (-D variant=fast-eco)
include = ["signoff/ocarina_frc_fast.limits.toml", "signoff/$variant.toml", "signoff/block.toml", "signoff/power_sources.toml"]
name = "ocarina_frc-$variant"

[vars]
variant = "fast"

[[mode]]
name = "func"
sdc = ["constraints/fast/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
