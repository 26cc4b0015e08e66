# ECO 4, routing of the named nets. The router loads existing wires but moves them to
# make way, so every other net is turned into a special net, whose shapes it leaves alone, in a
# scratch copy. eco/splice_routes.py then puts the new routes beside the start's own wiring.
#
# The islands get the keep-out that release 2.0 was routed with: Metal1, Via1 and Metal2 barred
# over each island, with holes only at the pins of the nets routed here. The patch's nets and
# the tie nets that lose a load or cross a used spare route together, so that neither blocks the
# other's pins, and the unused spares stay clear for the next change.
source [file join [file dirname [info script]] eco4_common.tcl]
source [file join [file dirname [info script]] .. rev2 settings.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_def $::env(ECO4_ROUTE_START)
load_libraries $repair_corners
read_tree_constraints
# Each metal and via layer that changes is a mask to be made again. 37 of the nets routed again
# have Metal4 wires in release 2.0 and 6 have Metal5, so every signal layer changes anyway, and
# the new routes may use all of them. Kept to Metal3, the router did not close in the island
# beside the read data flops.
set_routing_layers -signal $signal_layers
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc dbu {microns} { expr {round($microns * $::dbu)} }

# The first pass routes every named net. A repair pass routes again only the named nets that the
# router's own check finds in a violation on the spliced layout, with everything else held.
set pass $::env(ECO4_ROUTE_PASS)
set named {}
set places {}
if {$pass eq "first"} {
    foreach name $patch_rerouted { dict set named $name 1 }
} elseif {$pass eq "antenna"} {
    set listed {}
    foreach name $patch_rerouted { dict set listed $name 1 }
    set channel [open $::env(ECO4_ANTENNA_REPORT)]
    foreach {-> name} [regexp -all -line -inline {^Net: (\S+)} [read $channel]] {
        set name [string map {\\ {}} $name]
        if {![dict exists $listed $name]} { error "eco4: $name breaks an antenna rule and is not the patch's" }
        dict set named $name 1
    }
    close $channel
} else {
    detailed_route -check_only -output_drc $report_dir/eco4_route_${pass}_before.drc.rpt
    set listed {}
    foreach name $patch_rerouted { dict set listed $name 1 }
    set channel [open $report_dir/eco4_route_${pass}_before.drc.rpt]
    foreach line [split [read $channel] \n] {
        if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2]} {
            lappend places [list [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]]
        }
        if {![regexp {^\s*srcs:} $line]} continue
        foreach {-> name} [regexp -all -inline {net:(\S+)} $line] {
            set name [string map {\\ {}} $name]
            if {[dict exists $listed $name]} { dict set named $name 1 }
        }
    }
    close $channel
    # Named nets with a pin within a few microns of a violation go again too, so that the router
    # can move what crowds the pins there
    set near [dbu 5]
    foreach net [$block getNets] {
        if {![dict exists $listed [plain_name $net]]} continue
        foreach iterm [$net getITerms] {
            set box [$iterm getBBox]
            foreach place $places {
                lassign $place x1 y1 x2 y2
                if {[$box xMax] >= $x1 - $near && [$box xMin] <= $x2 + $near && [$box yMax] >= $y1 - $near && [$box yMin] <= $y2 + $near} {
                    dict set named [plain_name $net] 1
                }
            }
        }
    }
}
set channel [open $report_dir/eco4_route_${pass}_nets.txt w]
foreach name [dict keys $named] { puts $channel "net [string map {\[ \\\[ \] \\\]} $name]" }
close $channel
puts "eco4: $pass pass, [dict size $named] named nets"

# Named nets lose their wires, the others are held as special wiring
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set held 0
set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {[dict exists $named [plain_name $net]]} {
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        incr rerouted
        continue
    }
    if {$wire eq "NULL"} continue
    set swire [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            odb::dbSBox_create $swire [$shape getTechVia] {*}[$shape getViaXY] NONE
        } else {
            set box [$shape getBox]
            odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "eco4: $held nets held, $rerouted named nets to route"
if {$rerouted != [dict size $named]} { error "eco4: [dict size $named] nets named, $rerouted found" }

# Rectangles of a region that no hole covers, by vertical slabs
proc subtract_holes {region holes} {
    lassign $region rx1 ry1 rx2 ry2
    set xs [list $rx1 $rx2]
    foreach hole $holes {
        lassign $hole hx1 hy1 hx2 hy2
        if {$hx1 > $rx1 && $hx1 < $rx2} { lappend xs $hx1 }
        if {$hx2 > $rx1 && $hx2 < $rx2} { lappend xs $hx2 }
    }
    set xs [lsort -integer -unique $xs]
    set pieces {}
    foreach xa [lrange $xs 0 end-1] xb [lrange $xs 1 end] {
        set spans {}
        foreach hole $holes {
            lassign $hole hx1 hy1 hx2 hy2
            if {$hx1 < $xb && $hx2 > $xa && $hy1 < $ry2 && $hy2 > $ry1} {
                lappend spans [list [expr {max($hy1, $ry1)}] [expr {min($hy2, $ry2)}]]
            }
        }
        set y $ry1
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span low high
            if {$low > $y} { lappend pieces [list $xa $y $xb $low] }
            set y [expr {max($y, $high)}]
        }
        if {$y < $ry2} { lappend pieces [list $xa $y $xb $ry2] }
    }
    return $pieces
}

# Island keep-outs in this scratch copy only
set islands {}
foreach inst [$block getInsts] {
    if {![regexp {^(spare_i[0-9]+)_} [$inst getName] -> island]} continue
    dict lappend islands $island $inst
}
set obstructions {}
set rail_clearance [dbu 0.4]
set hole_clearance [dbu $island_hole_clearance]
set row_step [dbu $row_height]
dict for {island insts} $islands {
    set x1 {}
    foreach inst $insts {
        set box [$inst getBBox]
        if {$x1 eq ""} {
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
        }
        set x1 [expr {min($x1, [$box xMin])}]
        set y1 [expr {min($y1, [$box yMin])}]
        set x2 [expr {max($x2, [$box xMax])}]
        set y2 [expr {max($y2, [$box yMax])}]
    }
    set wired {}
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [dict exists $named [plain_name $net]]} { lappend wired $iterm }
        }
    }
    set margin [dbu $island_blockage_margin]
    set region [list [expr {$x1 - $margin}] $y1 [expr {$x2 + $margin}] $y2]
    # In the repair pass an island with a violation gets no keep-out, so that its own nets can
    # reach their pins from any side. The island check then judges what runs over its spares.
    set open_island 0
    foreach place [expr {$pass eq "first" ? {} : $places}] {
        lassign $place px1 py1 px2 py2
        if {$px2 >= $x1 - [dbu 5] && $px1 <= $x2 + [dbu 5] && $py2 >= $y1 - [dbu 5] && $py1 <= $y2 + [dbu 5]} { set open_island 1 }
    }
    if {$open_island} {
        puts "eco4: no keep-out over $island in the $pass pass"
        continue
    }
    foreach layer_name $island_blockage_layers {
        set layer [[ord::get_db_tech] findLayer $layer_name]
        set grow [dbu [dict get $island_hole_margin $layer_name]]
        set holes {}
        foreach iterm $wired {
            set box [$iterm getBBox]
            lappend holes [list [expr {[$box xMin] - $grow}] [expr {max([$box yMin] - $grow, $y1 + $hole_clearance)}] \
                [expr {[$box xMax] + $grow}] [expr {min([$box yMax] + $grow, $y2 - $hole_clearance)}]]
        }
        # Metal1 stays off the rails, which are the grid's
        if {$layer_name eq "Metal1"} {
            for {set edge $y1} {$edge <= $y2} {incr edge $row_step} {
                lappend holes [list [lindex $region 0] [expr {$edge - $rail_clearance}] [lindex $region 2] [expr {$edge + $rail_clearance}]]
            }
        }
        foreach piece [subtract_holes $region $holes] {
            lassign $piece px1 py1 px2 py2
            if {$px2 - $px1 < 10 || $py2 - $py1 < 10} continue
            lappend obstructions [odb::dbObstruction_create $block $layer $px1 $py1 $px2 $py2]
        }
    }
}
puts "eco4: [llength $obstructions] keep-out rectangles over [dict size $islands] islands"

# The repair pass keeps its new wires off Metal1. In the first pass the router reached two pins
# beside held wires by a Metal1 jog that it could not clear again. The antenna pass runs its
# wires on Metal4 and Metal5 alone, below them only to reach pins, so that the driver joins a
# long wire on the same layer as the gate does.
set top [lindex [split $signal_layers -] end]
if {$pass eq "repair"} { set_routing_layers -signal Metal2-$top }
if {$pass eq "antenna"} { set_routing_layers -signal Metal4-$top }
if {[dict size $named]} {
    global_route
    detailed_route -output_drc $report_dir/eco4_route_$pass.drc.rpt
}
foreach obstruction $obstructions { odb::dbObstruction_destroy $obstruction }

# The scratch copy gives only the named nets' routes; the held nets' wiring comes from the start
foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    $net destroySWires
    $net clearSpecial
}
write_def $build_dir/eco4_route_${pass}_scratch.def
