# Setup slack of the routed block at the slow corner, by endpoint, with each failing path put in
# a class by where it starts and ends
source [file join [file dirname [info script]] common.tcl]

open_stage fill
load_libraries slow
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
source $rc_script
set spef [expr {[info exists ::env(SLACK_SPEF)] ? $::env(SLACK_SPEF) : "$build_dir/eco.spef"}]
read_spef $spef

# Class of a path
proc on_macro {pin} {
    if {[$pin is_top_level_port]} { return 0 }
    return [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]
}

proc unit_of {name} {
    set parts [split $name .]
    if {[llength $parts] > 2 && [lindex $parts 0] eq "u_warp_front"} { return [join [lrange $parts 0 1] .] }
    if {[llength $parts] > 1} { return [lindex $parts 0] }
    return top
}

proc path_class {start end} {
    set start_name [get_full_name $start]
    set end_name [get_full_name $end]
    if {[on_macro $start]} { return [list "SRAM read" [unit_of $end_name]] }
    if {[on_macro $end]} { return [list "SRAM input setup" [unit_of $end_name]] }
    foreach pin [list $start $end] {
        if {[$pin is_top_level_port]} {
            set port [get_full_name $pin]
            if {[string match fetch_* $port]} { return [list "fetch port budget" $port] }
            return [list "other port budget" $port]
        }
    }
    return [list "register to register" [unit_of $end_name]]
}

# Every endpoint's worst path
set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
set file [expr {[info exists ::env(SLACK_OUT)] ? $::env(SLACK_OUT) : "$report_dir/slack_classes.tsv"}]
set out [open $file w]
puts $out "slack_ns\tclass\tunit\tstartpoint\tendpoint"
foreach path $ends {
    set slack [get_property $path slack]
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    lassign [path_class $start $end] class unit
    puts $out [format "%.4f\t%s\t%s\t%s\t%s" $slack $class $unit [get_full_name $start] [get_full_name $end]]
}
close $out
puts "slack classes: [llength $ends] endpoints in $file"
