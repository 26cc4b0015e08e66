# ECO 3, connections: the spare cells that the patch uses leave their tie nets and join the
# patch's nets, and the read data and error loads move to the patched nets. No cell is added,
# removed or moved.
source [file join [file dirname [info script]] eco3_common.tcl]

read_db $::env(ECO_START_DB)
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

proc net_named {name} {
    set net [find_net $name]
    if {$net eq "NULL"} { set net [odb::dbNet_create [ord::get_db_block] $name] }
    return $net
}

# Loads that move to the patched nets
foreach move $patch_moves {
    lassign $move inst_name pin from to
    set iterm [[find_inst $inst_name] findITerm $pin]
    if {[[$iterm getNet] getName] ne [[find_net $from] getName]} {
        error "eco3: $inst_name/$pin is on [[$iterm getNet] getName], not on $from"
    }
    $iterm disconnect
    $iterm connect [net_named $to]
}

# Spare pins: inputs leave their tie nets, outputs were open
set cut {}
foreach entry $patch_connect {
    lassign $entry inst_name pin net_name
    set inst [find_inst $inst_name]
    if {![string match spare_* $inst_name]} { error "eco3: $inst_name is no spare cell" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco3: $inst_name has no pin $pin" }
    set old [$iterm getNet]
    if {[$iterm getIoType] eq "INPUT"} {
        if {$old eq "NULL" || ![string match spare_*_lo_* [$old getName]]} { error "eco3: $inst_name/$pin is not tied" }
        dict set cut [$old getName] 1
        $iterm disconnect
    } elseif {$old ne "NULL"} {
        error "eco3: the output $inst_name/$pin is on [$old getName]"
    }
    $iterm connect [net_named $net_name]
}

# Every net that the patch touches within the fanout limit
set over {}
foreach entry $patch_connect {
    set net [find_net [lindex $entry 2]]
    if {[fanout_of $net] > 8} { lappend over "[$net getName] ([fanout_of $net])" }
}
if {[llength $over]} { error "eco3: nets over 8 loads: [lsort -unique $over]" }
if {[llength [$block getInsts]] != $cells_before} { error "eco3: the cell count changed" }
puts "eco3: [llength $patch_connect] spare pins joined, [llength $patch_moves] loads moved, [dict size $cut] tie nets cut"

save_stage eco3_connect
write_def $build_dir/eco3_connect.def
