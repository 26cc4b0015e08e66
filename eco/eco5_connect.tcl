# ECO 5, connections on release 2.1's filled database: the six flops of the synchronizers of the
# core's levels leave the hresetn tree for nets of the constant-one tree, and the ID's read select
# moves from hrdata[0]'s next state to hrdata[1]'s through the same or2 spare. No cell is added,
# removed or moved. Release 2.1's common procedures read the patch that eco/status_patch.py wrote.
source [file join [file dirname [info script]] eco4_common.tcl]

read_db $::env(ECO_START_DB)
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

# Release 2.1 holds release 2.0's three wiring loops on nets that the patch does not touch. The
# final stage allows exactly as many.
set channel [open $report_dir/eco5_start_wiring_faults.txt w]
puts $channel [check_wiring -verbose]
close $channel

proc clock_net {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} { return 1 }
    }
    return 0
}

foreach name $patch_new_nets {
    if {[find_net $name] ne "NULL"} { error "eco5: $name exists already" }
    odb::dbNet_create $block $name
}

# Each pin leaves the net that the patch found it on for its new net
foreach move $patch_moves {
    lassign $move inst_name pin from to
    set iterm [[find_inst $inst_name] findITerm $pin]
    if {$iterm eq "NULL"} { error "eco5: $inst_name has no pin $pin" }
    set net [$iterm getNet]
    if {$net eq "NULL" || [plain_name $net] ne $from} {
        error "eco5: $inst_name/$pin is on [expr {$net eq "NULL" ? "no net" : [$net getName]}], not on $from"
    }
    set target [find_net $to]
    if {$target eq "NULL"} { error "eco5: no net $to" }
    $iterm disconnect
    $iterm connect $target
}

# The net that fed hrdata[0]'s D pin from the or2 is left without pins, and goes
foreach name $patch_removed {
    set net [find_net $name]
    if {$net eq "NULL"} { error "eco5: no net $name to remove" }
    if {[llength [$net getITerms]] || [llength [$net getBTerms]]} { error "eco5: $name still has pins" }
    odb::dbNet_destroy $net
}

# Every net that the patch touches within the fanout limit, and none of them a clock
set over {}
set clocks {}
foreach name $patch_rerouted {
    set net [find_net $name]
    if {$net eq "NULL"} { error "eco5: no net $name" }
    if {[fanout_of $net] > 8} { lappend over "[$net getName] ([fanout_of $net])" }
    if {[clock_net $net]} { lappend clocks [$net getName] }
}
if {[llength $over]} { error "eco5: nets over 8 loads: [lsort -unique $over]" }
if {[llength $clocks]} { error "eco5: clock nets touched: [lsort -unique $clocks]" }
if {[llength [$block getInsts]] != $cells_before} { error "eco5: the cell count changed" }
puts "eco5: [llength $patch_moves] pins moved, [llength $patch_new_nets] net created, [llength $patch_removed] removed"

save_stage eco5_connect
write_def $build_dir/eco5_connect.def
write_verilog -remove_cells $fill_cells $build_dir/eco5_connect.v
