# fusion_blender release 2.2 at 120 MHz: the synchronizers of the core's levels in STATUS kept out
# of hresetn, and ID 0x46422002, by metal alone on release 2.1's filled layout
include = ["signoff/fusion_blender.limits.toml", "signoff/fusion_blender.common.toml",
           "signoff/fusion_blender_eco5.common.toml"]
name = "fusion_blender_eco5"
# The copy of the RTL and testbench with the patches of releases 1.2 to 2.2, in build/eco5/src
design = "eco/design_eco5.json"

[vars]
flow_build = "build/eco5/flow"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
