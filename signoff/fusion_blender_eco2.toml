# fusion_blender release 1.3 at 120 MHz: ECO 2, islands of spare cells, on release 1.2's
# filled layout
include = ["signoff/fusion_blender.limits.toml", "signoff/fusion_blender.common.toml",
           "signoff/fusion_blender_eco2.common.toml"]
name = "fusion_blender_eco2"
# Release 1.2's patched copy of the RTL and testbench, in build/eco1/src
design = "eco/design.json"

[vars]
flow_build = "build/eco2/flow"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
