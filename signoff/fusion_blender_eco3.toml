# fusion_blender release 1.4 at 120 MHz: metal-only ECO 3, the read-only ID register made from
# spare cells, on release 1.3's filled layout
include = ["signoff/fusion_blender.limits.toml", "signoff/fusion_blender.common.toml",
           "signoff/fusion_blender_eco3.common.toml"]
name = "fusion_blender_eco3"
# The copy of the RTL and testbench with release 1.2's patches and the ID patches, in build/eco3/src
design = "eco/design_eco3.json"

[vars]
flow_build = "build/eco3/flow"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
