# Buffer trees, legal placement and the placed timing
source [file join [file dirname [info script]] common.tcl]

open_stage scan_stitch
load_libraries slow
read_constraints
set_routing_layers -signal $signal_layers

estimate_parasitics -placement
repair_design
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage detail_place

run_hook detail_place
save_stage detail_place
write_def $build_dir/detail_place.def
write_verilog $build_dir/detail_place.v
