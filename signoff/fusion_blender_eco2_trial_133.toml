# fusion_blender ECO 2 tap trial at the 133 MHz grade: the same trial layout with the core clock
# at 7.5 ns
include = ["signoff/fusion_blender.limits.toml", "signoff/fusion_blender.common.toml"]
name = "fusion_blender_eco2_trial_133"
# The patched design file with clk at 7.5 ns, written by signoff/grade_design.py
design = "eco/design_133.json"

# No [frozen] table and no goals: the trial is timed and checked, and nothing of it is handed off.

[vars]
flow_build = "build/eco2/trial"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLK_PERIOD_NS = "7.5" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
