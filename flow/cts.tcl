# Clock trees
source [file join [file dirname [info script]] common.tcl]

open_stage detail_place
load_libraries slow
read_constraints
set_routing_layers -signal $signal_layers
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} { expr {$value / double($::dbu)} }

# Macro outlines with their halos
set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macro_boxes [list [$inst getName] \
        [expr {[microns [$box xMin]] - $macro_halo}] [expr {[microns [$box yMin]] - $macro_halo}] \
        [expr {[microns [$box xMax]] + $macro_halo}] [expr {[microns [$box yMax]] + $macro_halo}]]
}

proc macro_under {x1 y1 x2 y2} {
    foreach macro $::macro_boxes {
        lassign $macro name left bottom right top
        if {$x1 < $right && $x2 > $left && $y1 < $top && $y2 > $bottom} { return $name }
    }
    return ""
}

# clk trunk
# Buffers go on the straight line from the port to the die's centre. Each pair is joined by an
# L of the router's choice, so each pair's bounding box must be clear of the macros.
set port [$block findBTerm clk]
set port_box [$port getBBox]
set core [$block getCoreArea]
set die [$block getDieArea]
set start_x [microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set start_y [microns [$core yMin]]
set centre_x [microns [expr {([$die xMin] + [$die xMax]) / 2}]]
set centre_y [microns [expr {([$die yMin] + [$die yMax]) / 2}]]
set span [expr {abs($centre_x - $start_x) + abs($centre_y - $start_y)}]
set steps [expr {int(ceil($span / $cts_trunk_step))}]

set trunk_master [[ord::get_db] findMaster $cts_trunk_buffer]
set half_width [microns [expr {[$trunk_master getWidth] / 2}]]
set half_height [microns [expr {[$trunk_master getHeight] / 2}]]

set points {}
for {set step 0} {$step <= $steps} {incr step} {
    set x [expr {$start_x + ($centre_x - $start_x) * $step / $steps}]
    set y [expr {$start_y + ($centre_y - $start_y) * $step / $steps}]
    if {[llength $points]} {
        lassign [lindex $points end] last_x last_y
        set macro [macro_under [expr {min($x, $last_x)}] [expr {min($y, $last_y)}] \
            [expr {max($x, $last_x)}] [expr {max($y, $last_y)}]]
        if {$macro ne ""} { error "clk trunk step $step crosses $macro" }
    }
    lappend points [list $x $y]
}

# Each buffer goes in right after the port, so they are inserted from the root back
set port_net [[$port getNet] getName]
set trunk_insts {}
foreach point [lreverse $points] {
    lassign $point x y
    set inst [insert_buffer -net $port_net -buffer_cell $cts_trunk_buffer -buffer_name clk_trunk -net_name clk_trunk \
        -location [list [expr {$x - $half_width}] [expr {$y - $half_height}]]]
    set trunk_insts [linsert $trunk_insts 0 [$block findInst [get_full_name $inst]]]
}
set trunk_nets [list $port_net]
set step 0
foreach inst $trunk_insts {
    set name [expr {$step == $steps ? "clk_root" : "clk_trunk_$step"}]
    $inst rename $name
    [[$inst findITerm X] getNet] rename ${name}_out
    lappend trunk_nets ${name}_out
    incr step
}
set root_net [lindex $trunk_nets end]
detailed_placement

# Held so that neither the builder nor repair resizes, moves or removes them
set report [open $report_dir/cts.trunk.txt w]
puts $report [format "%-16s %-16s %9s %9s  %s" instance cell x y macro]
foreach inst $trunk_insts {
    $inst setPlacementStatus FIRM
    set_dont_touch [get_cells [$inst getName]]
    set box [$inst getBBox]
    set macro [macro_under [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    puts $report [format "%-16s %-16s %9.2f %9.2f  %s" [$inst getName] $cts_trunk_buffer \
        [microns [$box xMin]] [microns [$box yMin]] [expr {$macro eq "" ? "none" : $macro}]]
    if {$macro ne ""} { error "clk trunk buffer [$inst getName] lies over $macro" }
}
close $report
foreach net [lrange $trunk_nets 0 end-1] { set_dont_touch [get_nets $net] }

# Nets behind clock gates get a tree only when listed
proc gated_nets {net_name} {
    set nets {}
    foreach iterm [[$::block findNet $net_name] getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] ni $::clock_gate_cells || [$iterm getIoType] ne "INPUT"} continue
        if {[[$iterm getMTerm] getName] ne "CLK"} continue
        set output [[$inst findITerm GCLK] getNet]
        if {$output ne "NULL"} { lappend nets [$output getName] {*}[gated_nets [$output getName]] }
    }
    return $nets
}

# Clock gates to the centre of their registers
# A gate placed by its enable logic can sit far from the registers it clocks, and the deepest
# gated tree then sets the latency that every other branch is padded to.
set gate_report [open $report_dir/cts.gates.txt w]
puts $gate_report [format "%-48s %6s %9s %9s %9s %9s" gate sinks from_x from_y to_x to_y]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $clock_gate_cells} continue
    set output [[$inst findITerm GCLK] getNet]
    if {$output eq "NULL"} continue
    set count 0
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm [$output getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        lassign [$iterm getAvgXY] found x y
        if {!$found} { lassign [[$iterm getInst] getLocation] x y }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
    }
    if {$count == 0} continue
    lassign [$inst getLocation] from_x from_y
    set to_x [expr {round($sum_x / $count)}]
    set to_y [expr {round($sum_y / $count)}]
    $inst setLocation $to_x $to_y
    puts $gate_report [format "%-48s %6d %9.2f %9.2f %9.2f %9.2f" [$inst getName] $count \
        [microns $from_x] [microns $from_y] [microns $to_x] [microns $to_y]]
}
close $gate_report
detailed_placement

# Trees behind the gates are built first. Built in the same call as the trees above them, they
# are not balanced against them (0.9 ns of skew on hclk, 1.5 ns on clk), so the second call counts
# their latency in.
set hclk_net [[[$block findBTerm hclk] getNet] getName]
set gated [concat [gated_nets $root_net] [gated_nets $hclk_net]]
clock_tree_synthesis -clk_nets $gated -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew
clock_tree_synthesis -clk_nets [list $root_net $hclk_net] -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew
set_propagated_clock [all_clocks]
detailed_placement
check_placement -verbose

# SRAM clocks ahead of their capture registers
# A read takes about 6.9 ns at the slow corner with the late derate, so at 7.5 ns a macro's clock
# must arrive before that of the registers that take its data. Each macro's clock pins get a
# buffer of their own, which is tried on each tree net above the macro's leaf at each size and
# kept where the pins come closest to macro_clock_lead ahead of the mean capture register. It is
# placed beside the tree buffer that it taps, so that the tree net gains no long wire and the
# buffer drives the way to the macro itself. A second pass settles the taps that later ones moved.
estimate_parasitics -placement

proc late_arrival {pin} {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || ![string is double $arrival]} { error "no clock arrival at [get_full_name $pin]" }
    return $arrival
}

proc single_input {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "INPUT" && ![$iterm isSpecial]} { lappend inputs $iterm }
    }
    return [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : "NULL"}]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} { return [$iterm getInst] }
    }
    return "NULL"
}

proc load_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT" && ![$iterm isSpecial]} { incr count }
    }
    return $count
}

# Tree nets above a net with the same polarity, nearest first, below the drawn trunk
proc tree_ancestors {net} {
    set found {}
    set inverters 0
    while 1 {
        set driver [net_driver $net]
        if {$driver eq "NULL"} break
        set master [[$driver getMaster] getName]
        if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} break
        set input [single_input $driver]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} break
        set net [$input getNet]
        if {[$net getName] in $::trunk_nets} break
        if {[string match sg13g2_inv_* $master]} { incr inverters }
        if {$inverters % 2 == 0} { lappend found $net }
    }
    return $found
}

# Buffers left driving nothing go, up the tree
proc drop_idle_branch {net} {
    while {[load_count $net] == 0} {
        set driver [net_driver $net]
        if {$driver eq "NULL" || ![string match sg13g2_* [[$driver getMaster] getName]]} return
        set input [single_input $driver]
        set above [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
        puts "macro clocks: [$driver getName] drives nothing now and is removed"
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        if {$above eq "NULL"} return
        set net $above
    }
}

proc place_beside {buffer net} {
    set driver [net_driver $net]
    lassign [$driver getLocation] x y
    $buffer setLocation $x [expr {$y + [[$driver getMaster] getHeight]}]
}

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros [$inst getName] }
}

# Targets and buffers
set macro_plan {}
set macro_leaves {}
foreach name $macros {
    set clock_pins [get_pins -of_objects [get_cells $name] -filter "name == A_CLK || name == B_CLK"]
    set data_pins [get_pins -of_objects [get_cells $name] -filter "direction == output"]
    if {![llength $clock_pins] || ![llength $data_pins]} { error "$name has no clock or data pins" }

    set total 0.0
    set count 0
    foreach path [find_timing_paths -from $data_pins -path_delay max -group_path_count 10000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set capture [[sta::sta_to_db_pin [get_property $path endpoint]] getInst]
        if {[$capture findITerm CLK] eq "NULL"} continue
        set total [expr {$total + [late_arrival [get_pins [$capture getName]/CLK]]}]
        incr count
    }
    if {$count == 0} { error "$name: no capture register found for its read data" }
    set capture_mean [expr {$total / $count}]
    set before [late_arrival [lindex $clock_pins 0]]
    set leaf_names [lsort -unique [lmap pin $clock_pins { [[sta::sta_to_db_pin $pin] getNet] getName }]]

    set buffer [insert_buffer -load_pins $clock_pins -load_pins_on_diff_nets -buffer_cell [lindex $macro_clock_buffers 0] \
        -buffer_name ${name}_clock -net_name ${name}_clock]
    set buffer [$block findInst [get_full_name $buffer]]
    set leaf [[single_input $buffer] getNet]
    dict set macro_plan $name [list $clock_pins $capture_mean $before $buffer $leaf [concat [list $leaf] [tree_ancestors $leaf]]]
    dict set macro_leaves $name $leaf_names
}

# Taps and sizes
foreach pass {1 2} {
    foreach name $macros {
        lassign [dict get $macro_plan $name] clock_pins capture_mean before buffer leaf candidates
        set target [expr {$capture_mean - $macro_clock_lead}]
        set input [single_input $buffer]
        set best {}
        set level 0
        foreach net $candidates {
            set loads [expr {[load_count $net] - ([$input getNet] eq $net ? 1 : 0)}]
            if {$loads >= $clock_max_fanout} { incr level; continue }
            $input disconnect
            $input connect $net
            place_beside $buffer $net
            foreach size $macro_clock_buffers {
                $buffer swapMaster [[ord::get_db] findMaster $size]
                estimate_parasitics -placement
                set arrival [late_arrival [lindex $clock_pins 0]]
                set miss [expr {abs($arrival - $target)}]
                if {![llength $best] || $miss < [lindex $best 0]} { set best [list $miss $net $size $arrival $level] }
            }
            incr level
        }
        lassign $best miss net size after levels
        $input disconnect
        $input connect $net
        place_beside $buffer $net
        $buffer swapMaster [[ord::get_db] findMaster $size]
        dict set macro_plan $name [list $clock_pins $capture_mean $before $buffer $leaf $candidates $after $levels $size]
    }
}

set schedule [open $report_dir/cts.macro_clocks.txt w]
puts $schedule [format "%-50s %7s %7s %7s %7s %6s  %s" macro capture target before after levels buffer]
foreach name $macros {
    lassign [dict get $macro_plan $name] clock_pins capture_mean before buffer leaf candidates after levels size
    puts $schedule [format "%-50s %7.3f %7.3f %7.3f %7.3f %6d  %s" $name $capture_mean \
        [expr {$capture_mean - $macro_clock_lead}] $before $after $levels $size]
    set_dont_touch [get_cells [$buffer getName]]
}
close $schedule
# The macro's clock pins may have hung on two leaf nets, of which the buffer's input takes one
set leaf_names [lsort -unique [concat {*}[dict values $macro_leaves]]]
foreach leaf_name $leaf_names {
    set net [$block findNet $leaf_name]
    if {$net ne "NULL"} { drop_idle_branch $net }
}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [net_driver $net] ne "NULL" && [load_count $net] == 0} {
        error "clock net [$net getName] drives nothing"
    }
}
estimate_parasitics -placement
detailed_placement
check_placement -verbose

# Trunk routing at double width and spacing
create_ndr -name clock_trunk -width *2 -spacing *2
foreach net $trunk_nets { assign_ndr -ndr clock_trunk -net $net }

estimate_parasitics -placement
report_cts -out_file $report_dir/cts.tree.txt
report_stage cts

run_hook cts
save_stage cts
