# fusion_blender release 1.2 at 120 MHz: functional ECO 1 (AHB error response) on release 1.1's
# filled layout
include = ["signoff/fusion_blender.limits.toml", "signoff/fusion_blender.common.toml",
           "signoff/fusion_blender_eco1.common.toml"]
name = "fusion_blender_eco1"
# The patched copy of the RTL and testbench, in build/eco1/src
design = "eco/design.json"

[vars]
flow_build = "build/eco1/flow"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
