# fusion_blender release 2.1 at 120 MHz: the OUTPUT_HELD flag and ID 0x46422001, made by metal
# alone from spare cells on release 2.0's filled layout
include = ["signoff/fusion_blender.limits.toml", "signoff/fusion_blender.common.toml",
           "signoff/fusion_blender_eco4.common.toml"]
name = "fusion_blender_eco4"
# The copy of the RTL and testbench with the patches of releases 1.2 to 2.1, in build/eco4/src
design = "eco/design_eco4.json"

[vars]
flow_build = "build/eco4/flow"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
