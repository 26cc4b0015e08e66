# Floorplan and scan targets, held against a DEF of the layout
# CHECK_DEF names the DEF. CHECK_STAGE is floorplan (after the scan swap: utilization), placed
# (after detailed placement: keep-outs and scan chains) or routed (the same, and signal wiring).
# Either way macros, pins and layers are checked.
source flow/settings.tcl

set failures 0
proc verdict {name problems} {
    if {[llength $problems]} {
        puts "FAIL $name: [llength $problems]"
        foreach problem [lrange $problems 0 14] { puts "    $problem" }
        incr ::failures
    } else {
        puts "PASS $name"
    }
}

foreach name {CHECK_DEF CHECK_STAGE} {
    if {![info exists ::env($name)]} { puts "FAIL $name is not set"; exit 1 }
}
set stage $::env(CHECK_STAGE)
if {$stage ni {floorplan placed routed}} { puts "FAIL CHECK_STAGE is '$stage'"; exit 1 }
if {![file exists $::env(CHECK_DEF)]} { puts "FAIL no DEF at $::env(CHECK_DEF)"; exit 1 }

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set die [$block getDieArea]
puts "checking $::env(CHECK_DEF) as $stage"

proc microns {value} { expr {$value / $::dbu} }
proc plain {name} { string map {\\ {}} $name }

# Utilization at the floorplan
if {$stage eq "floorplan"} {
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
    # The outline also holds room for the macro hold buffers, which come later.
    set used [expr {($area + $hold_buffer_area) / $core_area}]
    puts [format "utilization %.1f %% of %.0f um2, %.1f %% with the hold buffer room" \
        [expr {100 * $area / $core_area}] $core_area [expr {100 * $used}]]
    set problems {}
    if {abs($used - $utilization) > 0.015} { lappend problems [format "%.1f %%" [expr {100 * $used}]] }
    verdict "utilization near [expr {100 * $utilization}] %" $problems
}

# Outline
# Chip integration reserves the die, which must be exactly 3:2 in database units.
set problems {}
if {[$die xMin] != 0 || [$die yMin] != 0} { lappend problems "the die starts at ([$die xMin], [$die yMin])" }
if {2 * [$die dx] != 3 * [$die dy]} {
    lappend problems [format "%.3f x %.3f um is %.5f:1" [microns [$die dx]] [microns [$die dy]] [expr {double([$die dx]) / [$die dy]}]]
}
verdict "die width to height 3:2" $problems

# Ring room
set margins [list [expr {[$core xMin] - [$die xMin]}] [expr {[$core yMin] - [$die yMin]}] \
    [expr {[$die xMax] - [$core xMax]}] [expr {[$die yMax] - [$core yMax]}]]
set problems {}
foreach margin $margins {
    if {[microns $margin] < 20} { lappend problems [format "a margin of %.2f um" [microns $margin]] }
}
verdict "core 20 um or more inside the die" $problems

# Macros by group, in name order
set macros {}
set problems {}
dict for {group spec} $macro_groups {
    set names {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match [dict get $spec pattern] [$inst getName]]} {
            lappend names [$inst getName]
        }
    }
    if {[llength $names] != [dict get $spec count]} {
        lappend problems "$group matches [llength $names], expected [dict get $spec count]"
    }
    dict set macros $group [lmap name [lsort -dictionary $names] { $block findInst $name }]
}
verdict "macro count by group" $problems
if {[llength $problems]} { puts "floorplan check: cannot go on without the macros"; exit 1 }

lassign [dict get $macros bank] bank0 bank1 bank2 bank3
lassign [dict get $macros delay] delay0 delay1 delay2 delay3
set stats [dict get $macros stats]
set weight [dict get $macros weight]

# Orientation sets the pin side: all SRAM pins are on the bottom edge in R0.
set problems {}
foreach {inst orient} [list $bank0 R0 $bank1 R0 $stats R0 $bank2 MX $bank3 MX $weight MX \
        $delay0 MX $delay1 MX $delay2 R0 $delay3 R0] {
    if {[$inst getOrient] ne $orient} { lappend problems "[plain [$inst getName]] is [$inst getOrient], expected $orient" }
}
verdict "macro orientation" $problems

proc box_of {inst} { set box [$inst getBBox]; list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }
set problems {}
foreach inst [list $bank0 $bank1 $stats] {
    if {[lindex [box_of $inst] 3] != [$core yMax]} { lappend problems "[plain [$inst getName]] is not flush with the north edge" }
}
foreach inst [list $delay0 $delay1] {
    if {[lindex [box_of $inst] 1] != [$core yMin]} { lappend problems "[plain [$inst getName]] is not flush with the south edge" }
}
foreach {upper lower} [list $bank0 $bank2 $bank1 $bank3 $stats $weight $delay2 $delay0 $delay3 $delay1] {
    if {[lindex [box_of $upper] 0] != [lindex [box_of $lower] 0]} {
        lappend problems "[plain [$upper getName]] and [plain [$lower getName]] are not in one column"
    }
}
set gap [microns [expr {[lindex [box_of $bank1] 0] - [lindex [box_of $bank0] 2]}]]
if {$gap < $macro_gap} { lappend problems [format "bank gap %.1f um" $gap] }
set channel [microns [expr {[lindex [box_of $bank0] 1] - [lindex [box_of $bank2] 3]}]]
if {abs($channel - $north_channel) > 1} { lappend problems [format "north channel %.1f um" $channel] }
set channel [microns [expr {[lindex [box_of $delay2] 1] - [lindex [box_of $delay0] 3]}]]
if {abs($channel - $delay_channel) > 1} { lappend problems [format "delay channel %.1f um" $channel] }
verdict "macro rows, columns and channels" $problems

# Keep-outs
set halo [expr {round($macro_halo * $dbu)}]
set problems {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    lassign [box_of $inst] x0 y0 x1 y1
    foreach macro [concat {*}[dict values $macros]] {
        lassign [box_of $macro] mx0 my0 mx1 my1
        if {$x0 < $mx1 + $halo && $mx0 - $halo < $x1 && $y0 < $my1 + $halo && $my0 - $halo < $y1} {
            lappend problems "[plain [$inst getName]] lies within $macro_halo um of [plain [$macro getName]]"
        }
    }
}
verdict "cells outside the macro keep-outs" $problems

# Pins by side
set gap_x0 [lindex [box_of $bank0] 2]
set gap_x1 [lindex [box_of $bank1] 0]
set problems {}
set pin_layers {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set side [expr {$y <= [$die yMin] + 1000 ? "bottom" : $y >= [$die yMax] - 1000 ? "top" :
        $x <= [$die xMin] + 1000 ? "left" : $x >= [$die xMax] - 1000 ? "right" : "inside"}]
    set expected unknown
    foreach {pattern side_of_pattern} {fetch_* top h* left sv_* left out_* right scan_* bottom test_mode bottom clk bottom rst_n bottom} {
        if {[string match $pattern $name]} { set expected $side_of_pattern; break }
    }
    if {$side ne $expected} { lappend problems "$name is on the $side side, expected $expected" }
    if {[string match fetch_* $name] && ($x < $gap_x0 || $x > $gap_x1)} { lappend problems "$name is not above the north gap" }
    if {$name in {clk rst_n} && [microns [expr {$x - [$die xMin]}]] > 50} {
        lappend problems [format "%s is %.1f um from the south-west corner" $name [microns [expr {$x - [$die xMin]}]]]
    }
    foreach bpin [$bterm getBPins] {
        foreach pin_box [$bpin getBoxes] { dict set pin_layers [[$pin_box getTechLayer] getName] 1 }
    }
}
verdict "pin side" $problems

# Layers
set problems {}
if {$signal_layers ne "Metal1-Metal5"} { lappend problems "the flow routes signals on $signal_layers" }
foreach layer [dict keys $pin_layers] {
    if {$layer ni {Metal1 Metal2 Metal3 Metal4 Metal5}} { lappend problems "a signal pin on $layer" }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                set layer [expr {[$wire isVia] ? [[[$wire getBlockVia] getBottomLayer] getName] : [[$wire getTechLayer] getName]}]
                if {$layer in {TopMetal2 TopVia2}} { lappend problems "[$net getName] has a shape on $layer" }
            }
        }
    }
}
verdict "signal pins on Metal1 to Metal5, nothing on TopMetal2" [lsort -unique $problems]

# Signal wiring, read from the DEF's NETS section
if {$stage eq "routed"} {
    set problems {}
    set wired 0
    set source [open $::env(CHECK_DEF)]
    set section ""
    while {[gets $source line] >= 0} {
        if {[regexp {^\s*(SPECIALNETS|NETS)\s+\d+} $line -> name]} { set section $name; continue }
        if {[regexp {^\s*END\s+(SPECIALNETS|NETS)} $line]} { set section ""; continue }
        if {$section ne "NETS"} continue
        foreach layer [regexp -all -inline {\m(?:Metal\d|TopMetal\d)\M} $line] {
            incr wired
            if {$layer ni {Metal1 Metal2 Metal3 Metal4 Metal5}} { lappend problems "a signal wire on $layer: [string trim $line]" }
        }
    }
    close $source
    if {!$wired} { lappend problems "the DEF holds no signal wiring" }
    verdict "signal wiring on Metal1 to Metal5" [lrange $problems 0 19]
}

# Scan chains
if {$stage in {placed routed}} {
    set scan_masters [dict values $scan_twins]
    set problems {}

    # Spare flops of an island list, given as SPARE_LIST, stay off the chains
    set spares {}
    if {[info exists ::env(SPARE_LIST)] && $::env(SPARE_LIST) ne ""} {
        if {[catch {
            package require json
            set source [open $::env(SPARE_LIST)]
            set islands [json::json2dict [read $source]]
            close $source
            set tie_master [dict get $islands tie_master]
            set tie_pin [dict get $islands tie_pin]
            foreach island [dict get $islands islands] {
                set ties {}
                foreach tie [dict get $island ties] { dict set ties [dict get $tie net] [dict get $tie driver] }
                foreach cell [dict get $island cells] {
                    if {[dict get $cell master] in $scan_masters} {
                        dict set spares [dict get $cell name] [list [dict get $island name] $ties]
                    }
                }
            }
        } error]} {
            puts "FAIL island list $::env(SPARE_LIST): $error"
            exit 1
        }
        puts "island list $::env(SPARE_LIST): [dict size $spares] spare flops"
    }

    # Loads behind buffers, delay cells and the inverter pairs of timing repair, each with the
    # count of inversions on its way
    proc loads_of {net {inversions 0}} {
        set found {}
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
                set out [$inst findITerm X]
                if {[$out getNet] ne "NULL"} { lappend found {*}[loads_of [$out getNet] $inversions] }
            } elseif {[string match sg13g2_inv_* $master]} {
                set out [$inst findITerm Y]
                if {[$out getNet] ne "NULL"} { lappend found {*}[loads_of [$out getNet] [expr {$inversions + 1}]] }
            } else {
                lappend found [list $inst $pin $inversions]
            }
        }
        foreach bterm [$net getBTerms] { lappend found [list port [$bterm getName] $inversions] }
        return $found
    }

    proc clock_port {inst} {
        set net [[$inst findITerm CLK] getNet]
        for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
            foreach bterm [$net getBTerms] { return [$bterm getName] }
            set driver ""
            foreach iterm [$net getITerms] { if {[$iterm getIoType] eq "OUTPUT"} { set driver [$iterm getInst] } }
            if {$driver eq ""} break
            set input [$driver findITerm CLK]
            if {$input eq "NULL"} { set input [$driver findITerm A] }
            if {$input eq "NULL"} break
            set net [$input getNet]
        }
        return ""
    }

    set chained {}
    set clocks_seen {}
    dict for {index clock} $scan_chains {
        set bterm [$block findBTerm "scan_in\[$index\]"]
        set net [$bterm getNet]
        set length 0
        set previous ""
        while {1} {
            set next [lsearch -all -inline -index 1 [loads_of $net] SCD]
            set out [lsearch -all -inline -index 0 [loads_of $net] port]
            if {[llength $next] != 1} {
                if {"scan_out\[$index\]" in [lmap port $out { lindex $port 1 }]} break
                lappend problems "chain $index breaks after [expr {$previous eq {} ? {scan_in} : [plain [$previous getName]]}]: [llength $next] scan inputs follow"
                break
            }
            set inst [lindex $next 0 0]
            if {[lindex $next 0 2] % 2} { lappend problems "chain $index inverts ahead of [plain [$inst getName]]" }
            if {[dict exists $chained [$inst getName]]} { lappend problems "chain $index meets [plain [$inst getName]] twice"; break }
            dict set chained [$inst getName] $index
            set flop_clock [clock_port $inst]
            if {$flop_clock ne $clock} { lappend problems "chain $index ($clock) holds [plain [$inst getName]] on '$flop_clock'" }
            if {$previous ne "" && [string match $sync_first_stage [plain [$previous getName]]]} {
                set followers [lmap load [loads_of [[$previous findITerm Q] getNet]] { lindex $load 0 }]
                if {[llength [lsort -unique $followers]] != 1} {
                    lappend problems "synchronizer stage [plain [$previous getName]] feeds more than its second stage"
                }
            }
            set previous $inst
            set net [[$inst findITerm Q] getNet]
            incr length
        }
        if {$previous ne "" && [string match $sync_first_stage [plain [$previous getName]]]} {
            lappend problems "chain $index ends on synchronizer stage [plain [$previous getName]]"
        }
        dict incr clocks_seen $clock
        puts [format "chain %s on %-4s %6d flops" $index $clock $length]
    }
    foreach inst [$block getInsts] {
        if {[dict exists $spares [$inst getName]]} continue
        if {[[$inst getMaster] getName] in $scan_masters && ![dict exists $chained [$inst getName]]} {
            lappend problems "[plain [$inst getName]] is in no chain"
        }
        if {[dict exists $scan_twins [[$inst getMaster] getName]]} {
            lappend problems "[plain [$inst getName]] is still a plain flop"
        }
    }
    if {[dict size $scan_chains] != 8 || [dict get $clocks_seen clk] != 7 || [dict get $clocks_seen hclk] != 1} {
        lappend problems "the flow asks for chains $scan_chains"
    }
    verdict "eight scan chains, seven on clk and one on hclk" $problems

    if {[info exists islands]} {
        set problems {}
        dict for {name entry} $spares {
            lassign $entry island ties
            set inst [$block findInst $name]
            if {$inst eq "NULL"} { lappend problems "$name is not in the layout"; continue }
            if {[dict exists $chained $name]} { lappend problems "$name is on chain [dict get $chained $name]" }
            foreach iterm [$inst getITerms] {
                if {[$iterm getSigType] in {POWER GROUND}} continue
                set pin [[$iterm getMTerm] getName]
                set net [$iterm getNet]
                if {[$iterm getIoType] ne "INPUT"} {
                    if {$net eq "NULL"} continue
                    lappend problems "$name/$pin is connected to [plain [$net getName]]"
                    foreach load [loads_of $net] {
                        lassign $load load_inst load_pin
                        if {$load_pin eq "SCD" && $load_inst ne "port" && [[$load_inst getMaster] getName] in $scan_masters} {
                            lappend problems "$name is on a chain: its $pin feeds the SCD of [plain [$load_inst getName]]"
                        }
                    }
                    continue
                }
                if {$net eq "NULL"} { lappend problems "$name/$pin is on no net"; continue }
                set driver ""
                foreach other [$net getITerms] {
                    if {[$other getIoType] eq "OUTPUT"} {
                        set driver [list [[$other getInst] getName] [[$other getMTerm] getName] [[[$other getInst] getMaster] getName]]
                    }
                }
                lassign $driver driver_name driver_pin driver_master
                if {$pin eq "SCD" && $driver_master in $scan_masters} {
                    lappend problems "$name is on a chain: its SCD is driven by [plain $driver_name]"
                }
                set net_name [$net getName]
                if {![dict exists $ties $net_name] || [dict get $ties $net_name] ne $driver_name ||
                        $driver_pin ne $tie_pin || $driver_master ne $tie_master} {
                    lappend problems "$name/$pin is on [plain $net_name], not a tie net of $island"
                }
            }
        }
        verdict "[dict size $spares] spare flops off the chains, tied low in their islands, outputs open" $problems
    }
}

if {$failures} {
    puts "floorplan check: $failures failed"
    exit 1
}
puts "floorplan check: all passed"
