# Sign-off of the flat block, base and ECO revisions (-D variant=eco)
include = ["signoff/ocarina_frc.limits.toml", "signoff/$variant.toml", "signoff/block.toml", "signoff/power_sources.toml"]
name = "ocarina_frc-$variant"

[vars]
variant = "base"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
