# Hand-off views of the final block
# With VIEW_CORNER set, this writes that corner's timing model, in a session that loads only
# that corner: with several loaded, a fast view took the slow clock-to-output. With VIEW_MODE
# set, it writes that mode's constraints. Without either, the LEF, netlist and parasitics.
# VIEW_GRADE names a speed grade, whose constraints and models carry it in their file and library
# names, and CLK_PERIOD_NS must give the core period that the view is written at.
source [file join [file dirname [info script]] common.tcl]

set view_dir $build_dir/views
file mkdir $view_dir

set corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : ""}]
set mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : ""}]
set grade [expr {[info exists ::env(VIEW_GRADE)] ? $::env(VIEW_GRADE) : ""}]

# Without it the functional constraints fall back to 8.333 ns, whatever the view is meant for
if {![info exists ::env(CLK_PERIOD_NS)] || $::env(CLK_PERIOD_NS) eq ""} {
    puts "views: CLK_PERIOD_NS is not set"
    exit 1
}

open_stage fill

if {$corner ne ""} {
    load_libraries $corner

    # A model that counts the board driver into every arc reads hold too well at the next level,
    # so the constraints are read here without set_driving_cell.
    set source [open $func_sdc]
    set lines [lsearch -all -inline -not -regexp [split [read $source] \n] {^\s*set_driving_cell}]
    close $source
    set library [join [concat $design $grade $corner] _]
    set model_sdc $view_dir/model_$library.sdc
    set copy [open $model_sdc w]
    puts $copy [join $lines \n]
    close $copy

    set ::clock_tree_built 1
    read_sdc $model_sdc
    unset_case_analysis [get_ports scan_en]
    set_propagated_clock [all_clocks]
    read_spef $view_dir/$design.spef
    write_timing_model -library_name $library $view_dir/$library.lib
    file delete $model_sdc
    exit
}

# Each mode's constraints as the timer resolved them on this layout, so that the file stands
# alone: the port budgets name the register whose clock arrival, on the extracted wires, they
# count from.
if {$mode ne ""} {
    load_libraries slow
    read_spef $view_dir/$design.spef
    set ::clock_tree_built 1
    read_sdc constraints/$mode.sdc
    set_propagated_clock [all_clocks]
    write_sdc -no_timestamp $view_dir/[join [concat $design $mode $grade] _].sdc
    exit
}

load_libraries slow
read_tree_constraints
write_abstract_lef $view_dir/$design.lef
write_verilog -remove_cells $fill_cells $view_dir/$design.v

# The kit's flow has one extraction model, which the parasitics of every corner come from.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $view_dir/$design.spef
