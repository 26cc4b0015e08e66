# ECO 4, connections: the spare cells that the patch uses leave their tie nets and join the
# patch's nets, the hrdata D pins move to the patched nets, and chain 7 is stitched again so that
# the synchronizer's second stage follows its first. No cell is added, removed or moved.
source [file join [file dirname [info script]] eco4_common.tcl]

read_db $::env(ECO_START_DB)
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

# Release 2.0 holds a few wiring loops on nets that the patch does not touch. The final stage
# allows exactly as many.
set channel [open $report_dir/eco4_start_wiring_faults.txt w]
puts $channel [check_wiring -verbose]
close $channel

proc net_named {name} {
    set net [find_net $name]
    if {$net eq "NULL"} { set net [odb::dbNet_create [ord::get_db_block] $name] }
    return $net
}

proc clock_net {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} { return 1 }
    }
    return 0
}

# Loads that move: the read data's D pins and the links of chain 7
foreach move $patch_moves {
    lassign $move inst_name pin from to
    set iterm [[find_inst $inst_name] findITerm $pin]
    if {[[$iterm getNet] getName] ne [[find_net $from] getName]} {
        error "eco4: $inst_name/$pin is on [[$iterm getNet] getName], not on $from"
    }
    $iterm disconnect
    $iterm connect [net_named $to]
}

# Spare pins. Inputs leave their tie nets, except the second stage's scan input, which leaves
# its chain link; outputs of the combinational spares were open.
set cut {}
foreach entry $patch_connect {
    lassign $entry inst_name pin net_name
    set inst [find_inst $inst_name]
    if {![string match spare_* $inst_name]} { error "eco4: $inst_name is no spare cell" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco4: $inst_name has no pin $pin" }
    set old [$iterm getNet]
    if {[$iterm getIoType] eq "INPUT"} {
        if {$pin eq "SCD" && $inst_name eq [lindex $patch_synchronizer 1]} {
            if {$old eq "NULL"} { error "eco4: $inst_name/SCD is on no chain" }
        } elseif {$old eq "NULL" || ![string match spare_*_lo_* [$old getName]]} {
            error "eco4: $inst_name/$pin is not tied"
        } else {
            dict set cut [$old getName] 1
        }
        $iterm disconnect
    } elseif {$old ne "NULL"} {
        error "eco4: the output $inst_name/$pin is on [$old getName]"
    }
    $iterm connect [net_named $net_name]
}

# Every net that the patch touches within the fanout limit, and none of them a clock
set over {}
set clocks {}
foreach name [concat [lmap entry $patch_connect {lindex $entry 2}] [lmap move $patch_moves {lindex $move 3}]] {
    set net [find_net $name]
    if {[fanout_of $net] > 8} { lappend over "[$net getName] ([fanout_of $net])" }
    if {[clock_net $net]} { lappend clocks [$net getName] }
}
if {[llength $over]} { error "eco4: nets over 8 loads: [lsort -unique $over]" }
if {[llength $clocks]} { error "eco4: clock nets touched: [lsort -unique $clocks]" }
if {[llength [$block getInsts]] != $cells_before} { error "eco4: the cell count changed" }

# The synchronizer's first stage drives its second stage's D and scan input and nothing else
lassign $patch_synchronizer first second
set first_q [[[find_inst $first] findITerm Q] getNet]
set loads [lsort [lmap iterm [$first_q getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
}]]
if {$loads ne [lsort [list $second/D $second/SCD]]} { error "eco4: $first drives $loads" }
puts "eco4: [llength $patch_connect] spare pins joined, [llength $patch_moves] loads moved, [dict size $cut] tie nets cut"

save_stage eco4_connect
write_def $build_dir/eco4_connect.def
write_verilog -remove_cells $fill_cells $build_dir/eco4_connect.v
