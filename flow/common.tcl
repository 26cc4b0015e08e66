# Steps shared by the stage scripts
source [file join [file dirname [info script]] settings.tcl]
file mkdir $build_dir $report_dir

proc load_libraries {corners} {
    global cell_libs macro_libs layout_dont_use
    if {[llength $corners] == 1} {
        foreach lib [concat [dict get $cell_libs $corners] [dict get $macro_libs $corners]] { read_liberty $lib }
    } else {
        define_corners {*}$corners
        foreach corner $corners {
            foreach lib [concat [dict get $cell_libs $corner] [dict get $macro_libs $corner]] {
                read_liberty -corner $corner $lib
            }
        }
    }
    set_dont_use $layout_dont_use
}

proc open_stage {stage} {
    read_db $::build_dir/$stage.odb
}

# The flow leaves scan_en free, so that shift paths get hold repair and scan_en gets a buffer
# tree. test_mode stays low: its reset bypass is bounded only at the shift period.
proc read_constraints {} {
    read_sdc $::func_sdc
    unset_case_analysis [get_ports scan_en]
    source $::rc_script
}

proc save_stage {stage} {
    write_db $::build_dir/$stage.odb
}

proc report_stage {stage} {
    set file $::report_dir/$stage.timing.txt
    report_tns > $file
    report_wns >> $file
    report_worst_slack -max >> $file
    report_worst_slack -min >> $file
    report_checks -path_delay max -group_path_count 10 -format end >> $file
    report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 3 > $::report_dir/$stage.paths.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
    report_design_area >> $file
}

# Additions for the tool in use, from the make include
proc run_hook {stage} {
    if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/$stage.tcl]} {
        source $::env(FLOW_HOOKS)/$stage.tcl
    }
}

# Port budgets count from the tree's mean arrival once it is built, so the constraints are read
# again with clock_tree_built set.
proc read_tree_constraints {} {
    set ::clock_tree_built 1
    read_constraints
    set_propagated_clock [all_clocks]
}

proc report_clock_tree {stage corners} {
    set file $::report_dir/$stage.clocks.txt
    set channel [open $file w]
    foreach corner $corners {
        puts $channel "corner $corner"
        close $channel
        # A session with one corner knows it by no name
        set scene [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
        report_clock_latency {*}$scene -digits 3 >> $file
        report_clock_skew {*}$scene -digits 3 >> $file
        set channel [open $file a]
    }
    close $channel
}

proc report_hold {stage} {
    set file $::report_dir/$stage.hold.txt
    report_worst_slack -min > $file
    report_tns -min >> $file
    report_checks -path_delay min -group_path_count 10 -format end >> $file
    report_checks -path_delay min -group_path_count 3 >> $file
}
