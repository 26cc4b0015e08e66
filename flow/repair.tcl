# Setup and hold repair behind the tree, at the slow and fast corners
source [file join [file dirname [info script]] common.tcl]

open_stage cts
load_libraries $repair_corners
read_tree_constraints
set_routing_layers -signal $signal_layers
estimate_parasitics -placement

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage repair
report_hold repair
report_clock_tree repair $repair_corners

run_hook repair
save_stage repair
