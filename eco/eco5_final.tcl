# ECO 5, the spliced layout read back: checks, scan chains, extraction and timing. It is release
# 2.2's filled layout, from which the GDS and the hand-off views are made. Release 2.1's common
# procedures read the patch that eco/status_patch.py wrote.
source [file join [file dirname [info script]] eco4_common.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_def $build_dir/eco5_route.def
load_libraries $repair_corners
read_tree_constraints
set_routing_layers -signal $signal_layers
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

check_placement -verbose
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr unconnected }
    }
}
if {$unconnected} { error "eco5: $unconnected supply pins on no net" }
check_antennas -report_file $report_dir/eco5_final.antennas.txt
set faults [check_wiring -verbose]
set channel [open $report_dir/eco5_start_wiring_faults.txt]
set start_faults [string trim [read $channel]]
close $channel
if {$faults != $start_faults} { error "eco5: $faults wiring faults in the spliced layout, $start_faults in release 2.1's" }
puts "eco5: $faults wiring faults, as many as in release 2.1"
detailed_route -check_only -output_drc $report_dir/eco5_final.drc.rpt
set channel [open $report_dir/eco5_final.drc.rpt]
set violations [regexp -all -line {^violation type:} [read $channel]]
close $channel
if {$violations} { error "eco5: $violations routing violations in the spliced layout" }

# Every pin of the patch on its net, and the removed nets gone
foreach move $patch_moves {
    lassign $move inst_name pin from to
    set net [[[find_inst $inst_name] findITerm $pin] getNet]
    if {$net eq "NULL" || [plain_name $net] ne $to} { error "eco5: $inst_name/$pin is not on $to" }
}
foreach name $patch_removed {
    if {[find_net $name] ne "NULL"} { error "eco5: $name is still in the layout" }
}
set file [open $report_dir/eco_nets.txt w]
puts $file "# nets whose wiring the ECO changes: the nets whose pins the patch moves, routed again, and the net it removes"
puts $file [join [lsort [concat $patch_rerouted $patch_removed]] \n]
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
report_stage eco5_final
report_hold eco5_final
report_clock_tree eco5_final $repair_corners
puts "eco5: [llength $patch_moves] pins moved, [llength $patch_rerouted] nets routed"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# The paths that the patch changes, each at both corners: the read data bits 0 and 1, and the
# D pins of the six synchronizer flops, whose resets are now constant
proc pin_of {inst pin} {
    get_pins [string map {[ \\[ ] \\]} [[find_inst $inst] getName]]/$pin
}

set paths {}
foreach move $patch_moves {
    lassign $move inst_name pin
    if {$pin eq "D"} { lappend paths "to_$inst_name" [list -to [pin_of $inst_name D]] }
    if {$pin eq "RESET_B"} {
        lappend paths "to_$inst_name" [list -to [pin_of $inst_name D]]
        lappend paths "reset_of_$inst_name" [list -to [pin_of $inst_name RESET_B]]
    }
}
set file $report_dir/eco5_paths.txt
set channel [open $file w]
puts $channel "# the paths that the patch changes at each corner, on the flow's extraction, clk at $::env(CLK_PERIOD_NS) ns"
puts $channel "# a RESET_B pin on a constant net has no recovery or removal check, so its section is empty"
close $channel
foreach corner $repair_corners {
    foreach {label arguments} $paths {
        set channel [open $file a]
        puts $channel "\n== $label $corner"
        close $channel
        report_checks -corner $corner -path_delay max {*}$arguments -format end -digits 3 >> $file
        report_checks -corner $corner -path_delay min {*}$arguments -format end -digits 3 >> $file
    }
}
