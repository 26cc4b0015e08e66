# fusion_blender at the specified 120 MHz
include = ["signoff/fusion_blender.limits.toml", "signoff/fusion_blender.common.toml"]
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[vars]
flow_build = "build/flow"
