# Detailed routing, then the routed timing on extracted wires
source [file join [file dirname [info script]] common.tcl]

open_stage global_route
load_libraries $repair_corners
read_tree_constraints
set_routing_layers -signal $signal_layers

detailed_route -output_drc $report_dir/detail_route.drc.rpt
check_antennas -report_file $report_dir/detail_route.antennas.txt

# The database and DEF are written ahead of extraction, which drops the router's patches.
run_hook detail_route
save_stage detail_route
write_def $build_dir/detail_route.def
write_verilog $build_dir/detail_route.v

# Extracted wires reach the timer only through a SPEF
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/detail_route.spef
read_spef $build_dir/detail_route.spef
report_stage detail_route
report_hold detail_route
report_clock_tree detail_route $repair_corners
