# fusion_blender ECO 2 tap trial at 120 MHz: the spare flops of the ECO 2 layout joined to their
# clock, reset and scan_en taps, a check of the base layers that is never released
include = ["signoff/fusion_blender.limits.toml", "signoff/fusion_blender.common.toml"]
name = "fusion_blender_eco2_trial"
# The patched copy of the RTL and testbench, as for release 1.2
design = "eco/design.json"

# No [frozen] table and no goals: the trial is timed and checked, and nothing of it is handed off.

[vars]
flow_build = "build/eco2/trial"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
