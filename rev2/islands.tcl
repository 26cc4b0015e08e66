# Spare islands from the plan, fixed before global placement, then a check placement
source [file join [file dirname [info script]] ../flow/common.tcl]
source [file join [file dirname [info script]] islands_common.tcl]

open_stage pdn
place_release_pins [file join [file dirname [info script]] pins.tsv]
load_libraries slow
read_constraints
set_routing_layers -signal $signal_layers
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
proc dbu {value} { expr {round($value * $::dbu)} }

# The plan's cells, one a line, grouped by island
set plan_file [expr {[info exists ::env(ISLAND_CELLS)] ? $::env(ISLAND_CELLS) : "$report_dir/islands_plan_cells.tsv"}]
set channel [open $plan_file]
gets $channel header
set islands {}
set boxes {}
while {[gets $channel line] >= 0} {
    lassign [split $line \t] island x1 y1 x2 y2 name master kind clock x y orient tied
    if {$orient eq ""} { error "unreadable line in $plan_file: $line" }
    dict set boxes $island [list $x1 $y1 $x2 $y2]
    dict lappend islands $island [dict create name $name master $master kind $kind clock $clock x $x y $y orient $orient \
        tied [expr {$tied eq "-" ? {} : [split $tied ,]}]]
}
close $channel
if {![dict size $islands]} { error "$plan_file lists no island" }

# Nets that the spare flops join
proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "no net on port $name" }
    return [$bterm getNet]
}

set clock_nets [dict create clk [port_net clk] hclk [port_net hclk]]
set reset_nets [dict create clk [domain_reset clk] hclk [domain_reset hclk]]
set scan_enable [port_net $scan_enable_port]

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
    # Slabs with the same span join
    set joined {}
    foreach piece [lsort -integer -index 0 $pieces] {
        lassign $piece x1 y1 x2 y2
        set merged 0
        for {set index 0} {$index < [llength $joined]} {incr index} {
            lassign [lindex $joined $index] jx1 jy1 jx2 jy2
            if {$jx2 == $x1 && $jy1 == $y1 && $jy2 == $y2} {
                lset joined $index [list $jx1 $jy1 $x2 $jy2]
                set merged 1
                break
            }
        }
        if {!$merged} { lappend joined $piece }
    }
    return $joined
}

# Islands
set counts {cells 0 ties 0 flops 0 obstructions 0}
set rail_clearance [dbu 0.4]
set hole_clearance [dbu $island_hole_clearance]
dict for {name cells} $islands {
    set tie_pins {}
    set ties {}
    set wired {}
    foreach cell $cells {
        set master [$db findMaster [dict get $cell master]]
        if {$master eq "NULL"} { error "no master [dict get $cell master]" }
        set inst [odb::dbInst_create $block $master [dict get $cell name]]
        $inst setOrient [dict get $cell orient]
        $inst setLocation [dbu [dict get $cell x]] [dbu [dict get $cell y]]
        $inst setPlacementStatus LOCKED
        dict incr counts cells
        switch [dict get $cell kind] {
            tie {
                lappend ties $inst
                lappend wired [$inst findITerm $spare_tie_pin]
                dict incr counts ties
            }
            flop {
                set clock [dict get $cell clock]
                [$inst findITerm CLK] connect [dict get $clock_nets $clock]
                [$inst findITerm RESET_B] connect [dict get $reset_nets $clock]
                [$inst findITerm SCE] connect $scan_enable
                # SCD and Q are joined when the chains are stitched
                foreach pin {CLK RESET_B SCE SCD Q} { lappend wired [$inst findITerm $pin] }
                dict incr counts flops
            }
        }
        if {[llength [dict get $cell tied]]} {
            foreach pin [dict get $cell tied] {
                set iterm [$inst findITerm $pin]
                if {$iterm eq "NULL"} { error "[dict get $cell master] has no pin $pin" }
                lappend tie_pins $iterm
                lappend wired $iterm
            }
        }
    }

    # Ties, eight inputs each in the order of the list
    if {[llength $tie_pins] > $spare_tie_loads * [llength $ties]} { error "$name: [llength $tie_pins] tied inputs for [llength $ties] ties" }
    set index 0
    foreach tie $ties {
        set net [odb::dbNet_create $block ${name}_lo_$index]
        [$tie findITerm $spare_tie_pin] connect $net
        foreach iterm [lrange $tie_pins [expr {$index * $spare_tie_loads}] [expr {($index + 1) * $spare_tie_loads - 1}]] {
            $iterm connect $net
        }
        incr index
    }

    # Routing keep-out with holes at the pins that are wired
    lassign [dict get $boxes $name] x1 y1 x2 y2
    set margin [dbu $island_blockage_margin]
    set region [list [expr {[dbu $x1] - $margin}] [dbu $y1] [expr {[dbu $x2] + $margin}] [dbu $y2]]
    foreach layer_name $island_blockage_layers {
        set layer [[ord::get_db_tech] findLayer $layer_name]
        set grow [dbu [dict get $island_hole_margin $layer_name]]
        set holes {}
        # A hole stops short of the island's top and bottom edges, so that no other net's wire can
        # enter it from the rows beside the island
        foreach iterm $wired {
            set box [$iterm getBBox]
            lappend holes [list [expr {[$box xMin] - $grow}] [expr {max([$box yMin] - $grow, [dbu $y1] + $hole_clearance)}] \
                [expr {[$box xMax] + $grow}] [expr {min([$box yMax] + $grow, [dbu $y2] - $hole_clearance)}]]
        }
        # Metal1 stays off the rails, which are the grid's
        if {$layer_name eq "Metal1"} {
            set height [dbu $row_height]
            for {set edge [dbu $y1]} {$edge <= [dbu $y2]} {incr edge $height} {
                lappend holes [list [lindex $region 0] [expr {$edge - $rail_clearance}] [lindex $region 2] [expr {$edge + $rail_clearance}]]
            }
        }
        foreach piece [subtract_holes $region $holes] {
            lassign $piece px1 py1 px2 py2
            if {$px2 - $px1 < 10 || $py2 - $py1 < 10} continue
            odb::dbObstruction_create $block $layer $px1 $py1 $px2 $py2
            dict incr counts obstructions
        }
    }

    # No cell goes into the island's free sites, which lie under the keep-out, nor within a site
    # of its edge. A blockage over the spares themselves would fail the placement check.
    set side [dbu [expr {$island_blockage_margin + $site_width}]]
    set cell_boxes {}
    foreach cell $cells {
        set box [[$block findInst [dict get $cell name]] getBBox]
        lappend cell_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach piece [subtract_holes [list [expr {[dbu $x1] - $side}] [dbu $y1] [expr {[dbu $x2] + $side}] [dbu $y2]] $cell_boxes] {
        odb::dbBlockage_create $block {*}$piece
    }
}
puts "islands: [dict size $islands] islands, [dict get $counts cells] cells, [dict get $counts flops] spare flops,\
 [dict get $counts ties] ties, [dict get $counts obstructions] routing obstructions"

save_stage islands

# Check placement: the flops' places after global and detailed placement round the islands
buffer_ports
global_placement -timing_driven -density $place_density
detailed_placement
check_placement -verbose
write_flops $report_dir/islands_check_flops.tsv
