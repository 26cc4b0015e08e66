# Reset trees: sinks split by place into groups of at most reset_tree_fanout, a buffer at the
# centre of each group, level by level up to the reset's driver

proc reset_point {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} { lassign [inst_centre_dbu [$iterm getInst]] x y }
    list $iterm $x $y
}

proc inst_centre_dbu {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Halves along the wider spread until each part holds at most fanout points
proc split_points {points fanout} {
    if {[llength $points] <= $fanout} { return [list $points] }
    set xs [lmap point $points { lindex $point 1 }]
    set ys [lmap point $points { lindex $point 2 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -integer -index $axis $points]
    # Parts of whole groups, so that few groups are left part-empty
    set groups [expr {int(ceil([llength $points] / double($fanout)))}]
    set cut [expr {int(ceil($groups / 2.0)) * [llength $points] / $groups}]
    concat [split_points [lrange $sorted 0 [expr {$cut - 1}]] $fanout] [split_points [lrange $sorted $cut end] $fanout]
}

# Buffers that earlier steps put below the root go, and their loads join the root again
proc remove_buffers_below {net} {
    set removed 0
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        if {![is_buffer $inst]} continue
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} {
            incr removed [remove_buffers_below $output]
            foreach load [$output getITerms] {
                if {[$load getIoType] ne "INPUT"} continue
                $load disconnect
                $load connect $net
            }
            if {[llength [$output getBTerms]]} { error "buffer [$inst getName] drives a port" }
        }
        odb::dbInst_destroy $inst
        if {$output ne "NULL"} { odb::dbNet_destroy $output }
        incr removed
    }
    return $removed
}

proc build_reset_tree {net label} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set removed [remove_buffers_below $net]
    if {$removed} { puts "reset: $removed buffers of earlier steps removed below [$net getName]" }
    set points {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} { lappend points [reset_point $iterm] }
    }
    set sinks [llength $points]
    set level 0
    set report {}
    while {[llength $points] > $::reset_tree_fanout} {
        incr level
        set master_name [dict get $::reset_tree_buffers [expr {min($level, [llength $::reset_tree_buffers] / 2)}]]
        set master [$db findMaster $master_name]
        set next {}
        set index 0
        set largest 0
        foreach group [split_points $points $::reset_tree_fanout] {
            set name ${label}_l${level}_$index
            set buffer [odb::dbInst_create $block $master $name]
            set tree_net [odb::dbNet_create $block ${name}_out]
            set sum_x 0
            set sum_y 0
            foreach point $group {
                lassign $point iterm x y
                $iterm disconnect
                $iterm connect $tree_net
                incr sum_x $x
                incr sum_y $y
            }
            set x [expr {$sum_x / [llength $group] - [$master getWidth] / 2}]
            set y [expr {$sum_y / [llength $group] - [$master getHeight] / 2}]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            [$buffer findITerm X] connect $tree_net
            lappend next [list [$buffer findITerm A] {*}[inst_centre_dbu $buffer]]
            set largest [expr {max($largest, [llength $group])}]
            incr index
        }
        lappend report [list $level $master_name $index $largest]
        set points $next
    }

    # One strong buffer beside the driver takes the top level across the core
    set driver [net_driver $net]
    if {$level > 0} {
        incr level
        set master [$db findMaster $::reset_tree_root_buffer]
        set name ${label}_root
        set buffer [odb::dbInst_create $block $master $name]
        set tree_net [odb::dbNet_create $block ${name}_out]
        foreach point $points { [lindex $point 0] connect $tree_net }
        [$buffer findITerm X] connect $tree_net
        [$buffer findITerm A] connect $net
        if {$driver ne ""} {
            lassign [[$driver getInst] getLocation] x y
        } else {
            set box [[lindex [$net getBTerms] 0] getBBox]
            set core [$block getCoreArea]
            set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], [$box xMin]))}]
            set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], [$box yMin]))}]
        }
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend report [list $level $::reset_tree_root_buffer 1 [llength $points]]
    }
    return [list $sinks $level $report]
}
