# ECO 2, routing: only the named nets are routed. The router loads existing wires but moves them
# to make way, so every other net is turned into a special net, whose shapes it leaves alone, in
# a scratch copy. eco/splice_routes.py then puts the new routes beside the start's own wiring.
source [file join [file dirname [info script]] eco2_common.tcl]

open_stage eco2_spares
load_libraries $repair_corners
read_tree_constraints
set_routing_layers -signal $signal_layers
set block [ord::get_db_block]

set named {}
foreach name [eco_list net] { dict set named $name 1 }

# Named nets lose their wires, the others are held as special wiring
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
puts "eco2: $held nets held, $rerouted named nets to route"

global_route
detailed_route -output_drc $report_dir/eco2_route.drc.rpt

# The scratch copy gives only the named nets' routes; the held nets' wiring comes from the start
foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    $net destroySWires
    $net clearSpecial
}
write_def $build_dir/eco2_route_scratch.def
