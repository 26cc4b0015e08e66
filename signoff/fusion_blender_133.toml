# fusion_blender at the 133 MHz speed grade: the same layout, with the core clock at 7.5 ns.
# The specification's limits hold as for 120 MHz (its 8.333 ns is the longest period allowed), and
# the grade's own period is held as a goal below.
include = ["signoff/fusion_blender.limits.toml", "signoff/fusion_blender.common.toml"]
name = "fusion_blender_133"
# design.json with clk at 7.5 ns, so that the bench runs at the grade's clock; written by
# signoff/grade_design.py (make grade-design-check compares it)
design = "signoff/design_133.json"

# One functional SDC serves both grades: it takes the grade's period from CLK_PERIOD_NS.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLK_PERIOD_NS = "7.5" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The grade's clock
[[goal]]
figure = "period_ns"
max = 7.5

[vars]
flow_build = "build/flow"
