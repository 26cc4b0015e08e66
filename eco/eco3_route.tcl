# ECO 3, routing of one group of the named nets. The router loads existing wires but moves them
# to make way, so every other net is turned into a special net, whose shapes it leaves alone, in
# a scratch copy. eco/splice_routes.py then puts the new routes beside the start's own wiring.
#
# The patch's own nets go first, with Metal2 barred over every spare cell that they do not join,
# so that the unused spares stay clear for the next change. The tie nets that lose a load then
# follow without the bars, since they must reach the unused spares of their islands.
source [file join [file dirname [info script]] eco3_common.tcl]

set group $::env(ECO3_ROUTE_GROUP)
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_def $::env(ECO3_ROUTE_START)
load_libraries $repair_corners
read_tree_constraints
# Each metal and via layer that changes is a mask to be made again, so the new routes stay
# below Metal4. Metal4 and Metal5 then change only where a net that is routed again loses its
# old wiring.
set_routing_layers -signal Metal1-Metal3
set block [ord::get_db_block]

set named {}
set waiting {}
foreach name $patch_rerouted {
    set tie [string match spare_*_lo_* $name]
    if {($group eq "patch") != $tie} {
        dict set named $name 1
    } elseif {$group eq "patch"} {
        dict set waiting $name 1
    }
}

# Named nets lose their wires, the others are held as special wiring. In the first pass the tie
# nets are held without wires, so the router leaves them for their own pass.
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set held 0
set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {[dict exists $named [$net getName]]} {
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        incr rerouted
        continue
    }
    if {[dict exists $waiting [$net getName]]} {
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        $net setSpecial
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
puts "eco3: $group: $held nets held, $rerouted named nets to route"
if {$rerouted != [dict size $named]} { error "eco3: [dict size $named] nets named, $rerouted found" }

# Bars over the spares that the patch does not use, in this scratch copy only
set barred {}
if {$group eq "patch"} {
    set metal2 [[ord::get_db_tech] findLayer Metal2]
    foreach inst [$block getInsts] {
        if {![string match spare_* [$inst getName]]} continue
        set reached 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [dict exists $named [$net getName]]} { set reached 1 }
        }
        if {$reached} continue
        set box [$inst getBBox]
        lappend barred [odb::dbObstruction_create $block $metal2 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    puts "eco3: Metal2 barred over [llength $barred] spare cells"
}

global_route
detailed_route -output_drc $report_dir/eco3_route_$group.drc.rpt
foreach obstruction $barred { odb::dbObstruction_destroy $obstruction }

# The scratch copy gives only the named nets' routes; the held nets' wiring comes from the start
foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    $net destroySWires
    $net clearSpecial
}
write_def $build_dir/eco3_route_${group}_scratch.def
