# ECO 1, netlist: the changed cones copied into release 1.1's filled database
# The cones come from eco/cones.py as Tcl data. Registers keep their names; the copied gates and
# nets are named eco1_ after their names in the patched netlist. The new flop is a scan flop on
# the clock branch that it has in the patched netlist, stitched into its clock's chain.
source [file join [file dirname [info script]] .. flow common.tcl]

read_db $::env(ECO_START_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
source $build_dir/cones.tcl

# Cells that the traces pass through, and the fanout limit of the cells' library
set eco_buffer_cells sg13g2_buf_*
set eco_inverter_cells sg13g2_inv_*
set eco_diode_cell sg13g2_antennanp
set eco_max_fanout 8
set eco_split_buffer sg13g2_buf_2

# Every net whose pins change is named for routing; every cell made or removed is listed
set named {}
set added {}
set removed {}

proc touch {net} {
    if {$net ne "NULL"} { dict set ::named [$net getName] 1 }
}

proc attach {iterm net} {
    touch [$iterm getNet]
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $net
    touch $net
}

# The database keeps the netlist's escapes before brackets
proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { set inst [$::block findInst [string map {[ \\[ ] \\]} $name]] }
    return $inst
}

# Copies are named after the patched netlist's names, cells eco1_ and nets eco1_net_
proc eco_name {name} {
    return "eco1_[string trim [regsub -all {[^A-Za-z0-9]+} $name _] _]"
}

proc eco_net_name {name} {
    return "eco1_net_[string trim [regsub -all {[^A-Za-z0-9]+} $name _] _]"
}

proc center_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} { return $iterm }
    }
    return ""
}

proc is_diode {inst} {
    string match $::eco_diode_cell [[$inst getMaster] getName]
}

# Loads that count against the fanout limit: antenna diodes do not
proc load_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "OUTPUT" && ![is_diode [$iterm getInst]]} { incr count }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { incr count }
    }
    return $count
}

proc place_of_net {net} {
    set driver [driver_of $net]
    if {$driver ne ""} { return [center_of [$driver getInst]] }
    set box [[lindex [$net getBTerms] 0] getBBox]
    list [$box xMin] [$box yMin]
}

# Nets behind a net through buffers and inverters, each with its polarity
proc tree_nets {net {through_inverters 0}} {
    set found [list [list $net 0]]
    for {set index 0} {$index < [llength $found]} {incr index} {
        lassign [lindex $found $index] current polarity
        foreach iterm [$current getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set master [[$iterm getInst] getMaster]
            set name [$master getName]
            if {[string match $::eco_buffer_cells $name]} {
                set flip 0
            } elseif {$through_inverters && [string match $::eco_inverter_cells $name]} {
                set flip 1
            } else {
                continue
            }
            set output [driver_of_inst [$iterm getInst]]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend found [list [$output getNet] [expr {$polarity ^ $flip}]]
            }
        }
    }
    return $found
}

proc driver_of_inst {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} { return $iterm }
    }
    return NULL
}

# The copies sit beside the registers that they feed
set anchor_x 0
set anchor_y 0
foreach target $cone_targets {
    set inst [find_inst [lindex $target 0]]
    if {$inst eq "NULL"} { error "register [lindex $target 0] is not in the database" }
    lassign [center_of $inst] x y
    set anchor_x [expr {$anchor_x + $x / double([llength $cone_targets])}]
    set anchor_y [expr {$anchor_y + $y / double([llength $cone_targets])}]
}
set anchor [list [expr {round($anchor_x)}] [expr {round($anchor_y)}]]
puts "eco1: anchor at [expr {$anchor_x / $dbu}] [expr {$anchor_y / $dbu}] um"

# New flops, as scan flops
set new_flops {}
foreach entry $cone_new_flops {
    lassign $entry name master pins clock
    if {![dict exists $scan_twins $master]} { error "$name: $master has no scan twin" }
    set inst [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master]] $name]
    if {$inst eq "NULL"} { error "$name could not be made" }
    lappend added $name
    lappend new_flops $inst
    set q_net [odb::dbNet_create $block [eco_net_name [dict get $pins Q]]]
    attach [$inst findITerm Q] $q_net
    dict set register_nets $name $q_net
}

# Layout net for each leaf of the cones: a register's output, or the nearest net of an input's
# buffer tree that still has room under the fanout limit
proc leaf_net {leaf} {
    lassign [dict get $::leaves $leaf] kind source pin
    if {$kind eq "register"} {
        if {[dict exists $::register_nets $source]} { return [dict get $::register_nets $source] }
        set inst [find_inst $source]
        if {$inst eq "NULL"} { error "register $source is not in the database" }
        set base [[$inst findITerm $pin] getNet]
        set candidates {}
        foreach entry [tree_nets $base] {
            if {![llength [[lindex $entry 0] getBTerms]]} { lappend candidates [lindex $entry 0] }
        }
    } else {
        set bterm [$::block findBTerm $source]
        if {$bterm eq "NULL"} { error "port $source is not in the design" }
        set base [$bterm getNet]
        set candidates [lmap entry [lrange [tree_nets $base] 1 end] { lindex $entry 0 }]
        if {![llength $candidates]} { set candidates [list $base] }
    }
    set best ""
    foreach net $candidates {
        if {[load_count $net] >= $::eco_max_fanout} continue
        set gap [distance [place_of_net $net] $::anchor]
        if {$best eq "" || $gap < $best_gap} {
            set best $net
            set best_gap $gap
        }
    }
    if {$best eq ""} { set best [split_net [lindex $candidates 0]] }
    return $best
}

# A net at the fanout limit hands its load nearest the copies to a new buffer, whose output
# then takes the copies' pins too
proc split_net {net} {
    set nearest ""
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" || [is_diode [$iterm getInst]]} continue
        set gap [distance [center_of [$iterm getInst]] $::anchor]
        if {$nearest eq "" || $gap < $nearest_gap} {
            set nearest $iterm
            set nearest_gap $gap
        }
    }
    if {$nearest eq ""} { error "[$net getName] is at the fanout limit with no cell load to move" }
    set name [eco_name "split_[$net getName]"]
    set buffer [odb::dbInst_create $::block [$::db findMaster $::eco_split_buffer] $name]
    lappend ::added $name
    set output [odb::dbNet_create $::block [eco_net_name "split_[$net getName]"]]
    attach $nearest $output
    attach [$buffer findITerm A] $net
    attach [$buffer findITerm X] $output
    puts "eco1: $name takes [[$nearest getInst] getName] off [$net getName]"
    return $output
}

set leaves {}
foreach entry $cone_leaves {
    lassign $entry net kind source pin
    dict set leaves $net [list $kind $source $pin]
}

proc net_for {name} {
    if {[dict exists $::leaves $name]} { return [leaf_net $name] }
    set eco [eco_net_name $name]
    set net [$::block findNet $eco]
    if {$net eq "NULL"} { set net [odb::dbNet_create $::block $eco] }
    return $net
}

# Cone cells
foreach entry $cone_cells {
    lassign $entry name master pins
    set inst [odb::dbInst_create $block [$db findMaster $master] [eco_name $name]]
    if {$inst eq "NULL"} { error "[eco_name $name] could not be made" }
    lappend added [$inst getName]
    dict for {pin net} $pins {
        attach [$inst findITerm $pin] [net_for $net]
    }
}

# Changed registers take their new next state; the old one is kept for the sweep
set old_nets {}
foreach target $cone_targets {
    lassign $target name pin net
    set iterm [[find_inst $name] findITerm $pin]
    lappend old_nets [[$iterm getNet] getName]
    attach $iterm [net_for $net]
}

# Clock of a new flop: an ungated leaf of the tree behind the port, or behind the clock gate
# that the patched netlist has, with the same polarity and room under the fanout limit
proc clock_leaf {clock place} {
    lassign $clock kind source inverted
    if {$kind eq "port"} {
        set base [[$::block findBTerm $source] getNet]
    } else {
        set gate [find_inst $source]
        if {$gate eq "NULL"} { error "clock gate $source is not in the database" }
        set base [[driver_of_inst $gate] getNet]
    }
    set best ""
    foreach entry [tree_nets $base 1] {
        lassign $entry net polarity
        if {$polarity != $inverted} continue
        set sinks 0
        set inner 0
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set name [[[$iterm getInst] getMaster] getName]
            if {[string match $::eco_buffer_cells $name] || [string match $::eco_inverter_cells $name]} {
                incr inner
            } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
                incr sinks
            }
        }
        if {$inner || !$sinks || [load_count $net] >= $::eco_max_fanout} continue
        set gap [distance [place_of_net $net] $place]
        if {$best eq "" || $gap < $best_gap} {
            set best $net
            set best_gap $gap
        }
    }
    if {$best eq ""} { error "no leaf of $source with room for another sink" }
    return $best
}

foreach entry $cone_new_flops inst $new_flops {
    lassign $entry name master pins clock
    dict for {pin net} $pins {
        if {$pin in {Q CLK}} continue
        attach [$inst findITerm $pin] [net_for $net]
    }
    set leaf [clock_leaf $clock $anchor]
    attach [$inst findITerm CLK] $leaf
    dict set clock_leaves $name [$leaf getName]
}

# Scan: each new flop goes between the two neighbours of its clock's chain whose link it
# lengthens least, and takes their scan enable net
set scan_masters [dict values $scan_twins]
foreach entry $cone_new_flops inst $new_flops {
    set best ""
    set leaf [$block findNet [dict get $clock_leaves [lindex $entry 0]]]
    foreach sink [$leaf getITerms] {
        set neighbour [$sink getInst]
        if {$neighbour eq $inst || [[$neighbour getMaster] getName] ni $scan_masters} continue
        set link [[$neighbour findITerm SCD] getNet]
        set previous [driver_of $link]
        if {$previous eq "" || [[[$previous getInst] getMaster] getName] ni $scan_masters} continue
        set gap [expr {[distance [center_of [$previous getInst]] $anchor] + [distance $anchor [center_of $neighbour]]
                        - [distance [center_of [$previous getInst]] [center_of $neighbour]]}]
        if {$best eq "" || $gap < $best_gap} {
            set best $neighbour
            set best_gap $gap
        }
    }
    if {$best eq ""} { error "[$inst getName]: no chain link on its clock leaf" }
    set link [[$best findITerm SCD] getNet]
    attach [$inst findITerm SCD] $link
    attach [$inst findITerm SCE] [[$best findITerm SCE] getNet]
    attach [$best findITerm SCD] [[$inst findITerm Q] getNet]
    puts "eco1: [$inst getName] stitched ahead of [$best getName] on [$leaf getName]"
}

# Sweep: gates whose outputs nobody reads any more go, with the antenna diodes on their nets
set queue $old_nets
while {[llength $queue]} {
    set net [$block findNet [lindex $queue 0]]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]] || [load_count $net] > 0} continue
    set driver [driver_of $net]
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "OUTPUT" && [is_diode [$iterm getInst]]} {
            lappend removed [[$iterm getInst] getName]
            odb::dbInst_destroy [$iterm getInst]
        }
    }
    if {$driver ne ""} {
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master isSequential] || [$master isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
                touch [$iterm getNet]
                lappend queue [[$iterm getNet] getName]
            }
        }
        lappend removed [$inst getName]
        odb::dbInst_destroy $inst
    }
    if {![llength [$net getITerms]]} {
        dict set ::named [$net getName] 1
        odb::dbNet_destroy $net
    }
}

puts "eco1: [llength $added] cells added, [llength $removed] removed, [dict size $named] nets named"
set report [open $report_dir/eco1_netlist.txt w]
set sites 0
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
foreach name $added {
    puts $report "added $name"
    set master [[$block findInst $name] getMaster]
    incr sites [expr {[$master getWidth] / $site_width}]
}
puts $report "sites $sites"

foreach name $removed { puts $report "removed $name" }
foreach name [lsort [dict keys $named]] { puts $report "net $name" }
close $report

save_stage eco1_netlist
