# Routed timing and clock tree in functional mode, one corner a session as sign-off reads it
source [file join [file dirname [info script]] common.tcl]

set corner $::env(TIMING_CORNER)
open_stage fill
load_libraries $corner
read_tree_constraints
read_spef $build_dir/eco.spef

set file $report_dir/corner_$corner.summary.txt
report_worst_slack -max -digits 3 > $file
report_tns -max -digits 3 >> $file
report_worst_slack -min -digits 3 >> $file
report_tns -min -digits 3 >> $file
report_checks -path_delay min_max -group_path_count 3 -format end > $report_dir/corner_$corner.timing.txt
report_clock_tree corner_$corner $corner
