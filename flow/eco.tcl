# Last repairs on the routed block
# Timing comes from sign-off's own parasitics where ECO_SPEF_DIR holds them (one SPEF a corner,
# named after the corner's library), else from a fresh extraction. Only the nets of new, resized
# or moved cells are routed again.
source [file join [file dirname [info script]] common.tcl]

open_stage detail_route
load_libraries $repair_corners
read_tree_constraints
set_routing_layers -signal $signal_layers
set block [ord::get_db_block]

set spef_dir [expr {[info exists ::env(ECO_SPEF_DIR)] ? $::env(ECO_SPEF_DIR) : ""}]
set spefs {}
foreach corner $repair_corners {
    set found [glob -nocomplain $spef_dir/${corner}_*.spef]
    if {[llength $found] == 1} { dict set spefs $corner [lindex $found 0] }
}
if {[dict size $spefs] == [llength $repair_corners]} {
    dict for {corner spef} $spefs {
        puts "eco: $corner parasitics from $spef"
        read_spef -corner $corner $spef
    }
} elseif {$spef_dir ne ""} {
    error "eco: $spef_dir holds no single SPEF for each of the corners $repair_corners"
} else {
    puts "eco: no sign-off parasitics named, extracting"
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $build_dir/eco_before.spef
    read_spef $build_dir/eco_before.spef
}
report_worst_slack -max
report_worst_slack -min

# Cells as they stand
proc cell_states {} {
    set states {}
    foreach inst [$::block getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $states
}
set before [cell_states]

global_route -start_incremental
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $eco_hold_margin
detailed_placement

# Wires of every net on a changed cell are rebuilt
set touched {}
set changed 0
dict for {name state} [cell_states] {
    if {[dict exists $before $name] && [dict get $before $name] eq $state} continue
    incr changed
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
}
dict for {name state} $before {
    if {[$block findInst $name] eq "NULL"} { incr changed }
}
if {$changed == 0} {
    puts "eco: nothing to fix, the routed block goes on unchanged"
} else {
    puts "eco: $changed cells new, removed, resized or moved, [dict size $touched] nets to route again"
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
}
global_route -end_incremental
if {$changed > 0} {
    detailed_route -output_drc $report_dir/eco.drc.rpt
}
check_placement -verbose

run_hook eco
save_stage eco
write_def $build_dir/eco.def
write_verilog $build_dir/eco.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/eco.spef
read_spef $build_dir/eco.spef
report_stage eco
report_hold eco
