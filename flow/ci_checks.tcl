# Checks on the globally placed and stitched design: constraints, macro placement and supply pins
source [file join [file dirname [info script]] common.tcl]

set failures 0
proc verdict {name problems} {
    if {[llength $problems]} {
        puts "FAIL $name: [llength $problems]"
        foreach problem [lrange $problems 0 19] { puts "    $problem" }
        incr ::failures
    } else {
        puts "PASS $name"
    }
}

open_stage scan_stitch
load_libraries slow
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Constraint queries
# Each pattern of an object query in the constraints is looked up on its own, so that a name that
# matches nothing is caught even beside names that match.
set misses {}
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
    rename $command checked_$command
    proc $command {args} [string map [list COMMAND $command] {
        set patterns {}
        set options {}
        for {set index 0} {$index < [llength $args]} {incr index} {
            set word [lindex $args $index]
            if {$word in {-filter -of_objects}} {
                lappend options $word [lindex $args [incr index]]
            } elseif {[string match -* $word]} {
                lappend options $word
            } else {
                lappend patterns {*}$word
            }
        }
        foreach pattern $patterns {
            if {![llength [checked_COMMAND -quiet {*}$options $pattern]]} {
                lappend ::misses "COMMAND $pattern ([file tail [info script]])"
            }
        }
        checked_COMMAND {*}$args
    }]
}
set mode_sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : $func_sdc}]
puts "constraints $mode_sdc"
read_sdc $mode_sdc
source $rc_script
verdict "constraint queries that match nothing" $misses

# Unconstrained endpoints, with scan_en and test_mode held as the mode holds them
sta::with_output_to_variable report { check_setup -verbose -unconstrained_endpoints }
set lines {}
foreach line [split $report \n] {
    if {[string trim $line] ne ""} { lappend lines [string trim $line] }
}
verdict "unconstrained endpoints" $lines

# Macro placement
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set problems {}
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend problems "$name is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend problems "$name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend problems "$name is off the manufacturing grid"
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
        lappend problems "$name is turned [$inst getOrient]"
    }
}
foreach first $macros {
    foreach second $macros {
        lassign $first name_a ax0 ay0 ax1 ay1
        lassign $second name_b bx0 by0 bx1 by1
        if {[string compare $name_a $name_b] < 0 && $ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
            lappend problems "$name_a overlaps $name_b"
        }
    }
}
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach macro $macros {
        lassign $macro name x0 y0 x1 y1
        if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
            lappend problems "row [$row getName] runs under $name"
        }
    }
}
verdict "macro placement" $problems

# Supply pins
set problems {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is not connected"
        } elseif {[$net getSigType] ne $type} {
            lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName], a [$net getSigType] net"
        }
    }
}
verdict "supply pins" $problems

if {$failures} {
    puts "ci checks: $failures failed"
    exit 1
}
puts "ci checks: all passed"
