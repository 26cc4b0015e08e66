# ECO 1, placement: the new cells go to free sites beside their connections, and only the fillers
# under them give way. Every cell of the start stays where it is.
source [file join [file dirname [info script]] eco1_common.tcl]

open_stage eco1_netlist
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

set new_cells [lmap name [eco_list added] { $block findInst $name }]
if {![llength $new_cells]} { error "the netlist step added no cells" }

proc center_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]

# Fillers out, the rest held
set fillers {}
set held {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_cells $inst] >= 0} continue
    if {[[$inst getMaster] getName] in $fill_cells} {
        lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
        odb::dbInst_destroy $inst
        continue
    }
    lappend held [list $inst [$inst getPlacementStatus] {*}[$inst getLocation]]
    $inst setPlacementStatus FIRM
}
puts "eco1: [llength $fillers] fillers taken out, [llength $held] cells held"

# Starting points: each new cell at the mean of what it connects to, repeated until it settles.
# A net of the start counts by its driver alone, since its loads may be spread far.
set positions {}
set start [center_of [lindex $new_cells 0]]
foreach inst $new_cells {
    set name [$inst getName]
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        foreach other [$net getITerms] {
            set peer [$other getInst]
            if {$peer eq $inst || [lsearch -exact $new_cells $peer] >= 0} continue
            if {![string match eco1_* [$net getName]] && [$other getIoType] ne "OUTPUT"} continue
            lassign [center_of $peer] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
    }
    dict set fixed_pull $name [list $sum_x $sum_y $count]
}
set anchor_x 0.0
set anchor_y 0.0
set pulled 0
dict for {name pull} $fixed_pull {
    lassign $pull sum_x sum_y count
    if {$count} {
        set anchor_x [expr {$anchor_x + $sum_x / $count}]
        set anchor_y [expr {$anchor_y + $sum_y / $count}]
        incr pulled
    }
}
set anchor_x [expr {$anchor_x / $pulled}]
set anchor_y [expr {$anchor_y / $pulled}]
foreach inst $new_cells { dict set positions [$inst getName] [list $anchor_x $anchor_y] }

for {set round 0} {$round < 40} {incr round} {
    set next {}
    foreach inst $new_cells {
        set name [$inst getName]
        lassign [dict get $fixed_pull $name] sum_x sum_y count
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            foreach other [$net getITerms] {
                set peer [$other getInst]
                if {$peer eq $inst || [lsearch -exact $new_cells $peer] < 0} continue
                lassign [dict get $positions [$peer getName]] x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
        }
        dict set next $name [expr {$count ? [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] : [dict get $positions $name]}]
    }
    set positions $next
}

# Free sites by row. A site is taken by a cell of the start, or lies under Metal1, Via1 or Metal2
# of a net that stays as it is: the router may not move those wires, so a new cell there would
# short them on Metal1, or find no way into its pins from Metal2. One site is kept free beside
# each new cell for the router's way into its pins.
set named {}
foreach name [eco_list net] { dict set named $name 1 }

set window [expr {150 * $dbu}]
set anchor_x 0.0
set anchor_y 0.0
dict for {name place} $positions {
    set anchor_x [expr {$anchor_x + [lindex $place 0] / [dict size $positions]}]
    set anchor_y [expr {$anchor_y + [lindex $place 1] / [dict size $positions]}]
}
set area_x0 [expr {$anchor_x - $window}]
set area_x1 [expr {$anchor_x + $window}]
set area_y0 [expr {$anchor_y - $window}]
set area_y1 [expr {$anchor_y + $window}]
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] < $area_y0 || [$box yMin] > $area_y1} continue
    set site [[$row getSite] getWidth]
    set x0 [expr {max([$box xMin], [$box xMin] + int(ceil(($area_x0 - [$box xMin]) / double($site))) * $site)}]
    set x1 [expr {min([$box xMax], [$box xMin] + int(floor(($area_x1 - [$box xMin]) / double($site))) * $site)}]
    if {$x1 > $x0} { lappend rows [list $row $x0 [$box yMin] $x1 [$box yMax]] }
}

proc rows_under {y0 y1} {
    set found {}
    foreach entry $::rows {
        lassign $entry row x0 row_y0 x1 row_y1
        if {$y0 < $row_y1 && $y1 > $row_y0} { lappend found [lindex $entry 0] }
    }
    return $found
}

set blocked {}
proc block_span {row x0 x1} {
    dict lappend ::blocked $row [list $x0 $x1]
}
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_cells $inst] >= 0} continue
    set box [$inst getBBox]
    if {[$box xMax] < $area_x0 || [$box xMin] > $area_x1} continue
    foreach row [rows_under [$box yMin] [$box yMax]] { block_span $row [$box xMin] [$box xMax] }
}
set metal1 [[ord::get_db_tech] findLayer Metal1]
set metal2 [[ord::get_db_tech] findLayer Metal2]
set clearance [expr {max([$metal1 getSpacing], [$metal2 getSpacing])}]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $named [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set box [$wire getBBox]
    if {[$box xMax] < $area_x0 || [$box xMin] > $area_x1 || [$box yMax] < $area_y0 || [$box yMin] > $area_y1} continue
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set lowest ""
            foreach via_box [[$shape getTechVia] getBoxes] {
                if {[$via_box getTechLayer] eq $metal1} { set lowest $via_box }
            }
            if {$lowest eq ""} continue
            lassign [$shape getViaXY] x y
            set x0 [expr {$x + [$lowest xMin]}]
            set x1 [expr {$x + [$lowest xMax]}]
            set y0 [expr {$y + [$lowest yMin]}]
            set y1 [expr {$y + [$lowest yMax]}]
        } elseif {[$shape getTechLayer] eq $metal1 || [$shape getTechLayer] eq $metal2} {
            set box [$shape getBox]
            set x0 [$box xMin]
            set x1 [$box xMax]
            set y0 [$box yMin]
            set y1 [$box yMax]
        } else {
            continue
        }
        foreach row [rows_under [expr {$y0 - $clearance}] [expr {$y1 + $clearance}]] {
            block_span $row [expr {$x0 - $clearance}] [expr {$x1 + $clearance}]
        }
    }
}

# The nearest run of free sites in a row for a cell of the given width, or none
proc free_run {entry width target} {
    lassign $entry row x0 y0 x1 y1
    set site [[$row getSite] getWidth]
    set spans [lsort -integer -index 0 [expr {[dict exists $::blocked $row] ? [dict get $::blocked $row] : {}}]]
    set best ""
    set from $x0
    lappend spans [list $x1 $x1]
    foreach span $spans {
        lassign $span span_x0 span_x1
        set start [expr {$x0 + int(ceil(($from - $x0) / double($site))) * $site}]
        set end [expr {$x0 + int(floor((min($span_x0, $x1) - $x0) / double($site))) * $site}]
        set usable [expr {$end - $start - 2 * $site - $width}]
        if {$usable >= 0} {
            set wanted [expr {$x0 + round(($target - $width / 2.0 - $x0) / double($site)) * $site}]
            set low [expr {$start + $site}]
            set high [expr {$low + $usable}]
            set x [expr {min(max($wanted, $low), $high)}]
            if {$best eq "" || abs($x + $width / 2.0 - $target) < abs($best + $width / 2.0 - $target)} { set best $x }
        }
        set from [expr {max($from, $span_x1)}]
    }
    return $best
}

set displacement 0.0
foreach inst $new_cells {
    lassign [dict get $positions [$inst getName]] x y
    set master [$inst getMaster]
    set width [$master getWidth]
    set best ""
    foreach entry $rows {
        lassign $entry row row_x0 row_y0 row_x1 row_y1
        if {$row_y1 - $row_y0 != [$master getHeight]} continue
        set dy [expr {abs(($row_y0 + $row_y1) / 2.0 - $y)}]
        if {$best ne "" && $dy >= $best_cost} continue
        set place [free_run $entry $width $x]
        if {$place eq ""} continue
        set cost [expr {$dy + abs($place + $width / 2.0 - $x)}]
        if {$best eq "" || $cost < $best_cost} {
            set best [list $row $place $row_y0]
            set best_cost $cost
        }
    }
    if {$best eq ""} { error "no free sites for [$inst getName] within the window" }
    lassign $best row place row_y0
    $inst setOrient [$row getOrient]
    $inst setLocation $place $row_y0
    $inst setPlacementStatus PLACED
    set site [[$row getSite] getWidth]
    block_span $row [expr {$place - $site}] [expr {$place + $width + $site}]
    set displacement [expr {max($displacement, $best_cost)}]
}
puts [format "eco1: new cells placed on free sites, at most %.1f um from their starting points" [expr {$displacement / $dbu}]]

# The start's cells must not have moved
foreach entry $held {
    lassign $entry inst status x y
    if {[$inst getLocation] ne [list $x $y]} { error "[$inst getName] moved in legalization" }
    $inst setPlacementStatus $status
}

# Fillers back where no new cell stands; the sites left free get fillers of their own
set boxes [lmap inst $new_cells { $inst getBBox }]
set taken {}
foreach filler $fillers {
    lassign $filler name master x y orient status
    set width [[$db findMaster $master] getWidth]
    set height [[$db findMaster $master] getHeight]
    set overlaps 0
    foreach box $boxes {
        if {$x < [$box xMax] && $x + $width > [$box xMin] && $y < [$box yMax] && $y + $height > [$box yMin]} {
            set overlaps 1
            break
        }
    }
    if {$overlaps} {
        lappend taken $name
        continue
    }
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
}
filler_placement -prefix eco1_fill_ $fill_cells
global_connect
check_placement -verbose

set report [open $report_dir/eco1_place.txt w]
foreach name $taken { puts $report "removed $name" }
foreach inst [$block getInsts] {
    if {[string match eco1_fill_* [$inst getName]]} { puts $report "added [$inst getName]" }
}
foreach inst $new_cells {
    lassign [center_of $inst] x y
    puts $report [format "placed %s %s %.2f %.2f" [$inst getName] [[$inst getMaster] getName] [expr {$x / $dbu}] [expr {$y / $dbu}]]
}
close $report
puts "eco1: [llength $taken] fillers gave way"

save_stage eco1_place
write_def $build_dir/eco1_place.def
