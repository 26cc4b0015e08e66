# ECO 1, the spliced layout read back: checks, scan chains, extraction and timing. It is the
# ECO's filled layout, from which the GDS and the hand-off views are made.
source [file join [file dirname [info script]] eco1_common.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_def $build_dir/eco1_route.def
load_libraries $repair_corners
read_tree_constraints
set_routing_layers -signal $signal_layers
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

check_placement -verbose
check_antennas -report_file $report_dir/eco1_final.antennas.txt
set faults [check_wiring]
if {$faults} { error "eco1: $faults wiring faults in the spliced layout" }
detailed_route -check_only -output_drc $report_dir/eco1_final.drc.rpt

# What the ECO made, removed and named
set new_flops {}
foreach name [eco_list added] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "added cell $name is not in the layout" }
    if {[[$inst getMaster] isSequential]} { lappend new_flops $name }
}
# The lists for the own checks give plain names, without the database's escapes
set file [open $report_dir/eco_new_flops.txt w]
puts $file [join [lmap name $new_flops { string map {\\ {}} $name }] \n]
close $file
set file [open $report_dir/eco_nets.txt w]
puts $file "# nets that the ECO routes again, new or removed"
puts $file [join [lmap name [eco_list net] { string map {\\ {}} $name }] \n]
close $file

# Scan chains from the layout, through the buffers and inverters on their links
proc center_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc next_flop {net} {
    set queue [list $net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD"} { return $inst }
            if {[regexp {^sg13g2_(buf|dlygate|inv)} [[$inst getMaster] getName]] && $pin eq "A"} {
                foreach output [$inst getITerms] {
                    if {[$output getIoType] eq "OUTPUT"} { lappend queue [$output getNet] }
                }
            }
        }
    }
    return ""
}

set report [open $report_dir/scan_chains.txt w]
puts $report [format "%-5s %-5s %6s %9s  %s" chain clock flops length last]
dict for {index clock} $scan_chains {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set flops {}
    set length 0.0
    set last_place {}
    while {[set flop [next_flop $net]] ne ""} {
        if {[llength $flops] > 10000} { error "chain $index does not end" }
        lappend flops $flop
        set place [center_of $flop]
        if {[llength $last_place]} {
            set length [expr {$length + abs([lindex $place 0] - [lindex $last_place 0]) + abs([lindex $place 1] - [lindex $last_place 1])}]
        }
        set last_place $place
        set net [[$flop findITerm Q] getNet]
    }
    if {![llength $flops]} { error "chain $index has no flops" }
    puts $report [format "%-5s %-5s %6d %9.0f  %s" $index $clock [llength $flops] $length [[lindex $flops end] getName]]
}
close $report

save_stage fill
write_def $build_dir/fill.def
write_verilog -remove_cells $fill_cells $build_dir/fill.v

# Timing on extracted wires at each repair corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/fill.spef
read_spef $build_dir/fill.spef
report_stage eco1_final
report_hold eco1_final
report_clock_tree eco1_final $repair_corners
puts "eco1: [llength [eco_list added]] cells added by the netlist step, [llength [eco_list removed]] removed, [llength [eco_list net]] nets named, [llength $new_flops] new flops"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Slack at the registers that the ECO feeds. The repair corners are both loaded, so each figure
# is the worse of the two. A miss stops the ECO: it would need a repair of its own nets.
source $build_dir/cones.tcl
set endpoints [concat [lmap target $cone_targets { lindex $target 0 }] $new_flops]
set file [open $report_dir/eco1_endpoints.txt w]
puts $file [format "%-40s %8s %8s" register setup hold]
set missed 0
foreach name $endpoints {
    set pin [get_pins -quiet "[string map {[ \\[ ] \\]} [string map {\\ {}} $name]]/D"]
    if {$pin eq ""} { error "no D pin found for $name" }
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    puts $file [format "%-40s %8.3f %8.3f" [string map {\\ {}} $name] $setup $hold]
    if {$setup < 0 || $hold < 0} { incr missed }
}
close $file
if {$missed} { error "eco1: $missed registers fed by the ECO miss setup or hold" }
puts "eco1: every register fed by the ECO meets setup and hold"
