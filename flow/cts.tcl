# Clock trees
source [file join [file dirname [info script]] common.tcl]

open_stage detail_place
load_libraries slow
read_constraints
set_routing_layers -signal $signal_layers
estimate_parasitics -placement

clock_tree_synthesis -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew
set_propagated_clock [all_clocks]
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_cts -out_file $report_dir/cts.tree.txt
report_stage cts

run_hook cts
save_stage cts
