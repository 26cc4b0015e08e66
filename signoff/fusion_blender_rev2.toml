# fusion_blender release 2.0 at 120 MHz: new base layers for release 1.4's function, with spare
# islands placed before placement, spare flops on the clock trees and chains, and a designed
# reset tree
include = ["signoff/fusion_blender.limits.toml", "signoff/fusion_blender.common.toml",
           "signoff/fusion_blender_rev2.common.toml"]
name = "fusion_blender_rev2"
# The copy of the RTL and testbench with the patches of releases 1.2, 1.4 and 2.0, in build/rev2/src
design = "rev2/design.json"

[vars]
flow_build = "build/rev2/flow"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
