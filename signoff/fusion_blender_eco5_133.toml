# fusion_blender release 2.2 at the 133 MHz grade: the same layout with the core clock at
# 7.5 ns, held as a goal below
include = ["signoff/fusion_blender.limits.toml", "signoff/fusion_blender.common.toml",
           "signoff/fusion_blender_eco5.common.toml"]
name = "fusion_blender_eco5_133"
# Release 2.2's design file with clk at 7.5 ns, written by signoff/grade_design.py
design = "eco/design_eco5_133.json"

[vars]
flow_build = "build/eco5/flow"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLK_PERIOD_NS = "7.5" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[goal]]
figure = "period_ns"
max = 7.5
