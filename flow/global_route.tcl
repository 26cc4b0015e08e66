# Global routing, antenna repair and timing on the global routes
source [file join [file dirname [info script]] common.tcl]

open_stage repair
load_libraries $repair_corners
read_tree_constraints
set_routing_layers -signal $signal_layers

dict for {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $report_dir/global_route.congestion.rpt

# Antennas
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_antennas -report_file $report_dir/global_route.antennas.txt

# Timing on the global routes
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental

estimate_parasitics -global_routing
report_stage global_route
report_hold global_route
report_clock_tree global_route $repair_corners

run_hook global_route
save_stage global_route
