# Routed timing in scan shift, at the slow and fast corners
source [file join [file dirname [info script]] common.tcl]

open_stage fill
load_libraries $repair_corners
set ::clock_tree_built 1
read_sdc constraints/shift.sdc
source $rc_script
set_propagated_clock [all_clocks]
read_spef $build_dir/eco.spef

set file $report_dir/shift.summary.txt
report_worst_slack -max > $file
report_worst_slack -min >> $file
report_tns >> $file
report_tns -min >> $file
report_checks -path_delay min -group_path_count 5 -format end > $report_dir/shift.timing.txt
report_checks -path_delay max -group_path_count 5 -format end >> $report_dir/shift.timing.txt
report_checks -path_delay min >> $report_dir/shift.timing.txt
