# Reset trees, buffer trees, legal placement and the placed timing
source [file join [file dirname [info script]] ../flow/common.tcl]
source [file join [file dirname [info script]] islands_common.tcl]
source [file join [file dirname [info script]] reset_tree.tcl]

open_stage scan_stitch
set block [ord::get_db_block]
load_libraries slow
read_constraints
set_routing_layers -signal $signal_layers

# Reset trees
# The core's synchronized reset and hresetn are built as trees here, ahead of the general buffer
# repair, which would chain them.
set file [open $report_dir/reset_tree.txt w]
puts $file [format "%-12s %-24s %6s %6s" tree net sinks levels]
set levels {}
foreach {clock label} {clk reset_core hclk reset_ahb} {
    set net [domain_reset $clock]
    lassign [build_reset_tree $net $label] sinks depth report
    puts $file [format "%-12s %-24s %6d %6d" $label [$net getName] $sinks $depth]
    foreach row $report {
        lassign $row level master count largest
        puts $file [format "    level %d: %3d x %-16s at most %d loads" $level $count $master $largest]
    }
}
close $file

# Hold repair would otherwise pad the trees with chains of small buffers for the removal margin,
# which costs recovery at slow and undoes the design
foreach inst [$block getInsts] {
    if {[string match reset_* [$inst getName]]} { set_dont_touch [get_cells [$inst getName]] }
}
foreach net [$block getNets] {
    if {[string match reset_* [$net getName]]} { set_dont_touch [get_nets [$net getName]] }
}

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
write_flops $report_dir/detail_place_flops.tsv
