# ECO 2, survey of release 1.2's filled layout for the spare-cell islands: free sites, flip-flops,
# clock leaves with their arrivals, and the reset and scan_en nets that a spare flop could tap.
# eco/islands.py derives the islands from these lists.
source [file join [file dirname [info script]] .. flow common.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_def $::env(ECO_START_DEF)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set survey_dir $build_dir/survey
file mkdir $survey_dir

proc center_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Blocked spans by row
# A site is taken by a cell other than a filler, or lies under held Metal1, Via1 or Metal2 widened
# by the layers' spacing. Power rails are left out, because every cell sits under them.
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict set rows [$row getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$row getSite] getWidth] [$row getOrient]]
}
set row_height [expr {[lindex [dict get $rows [lindex [dict keys $rows] 0]] 3] - [lindex [dict get $rows [lindex [dict keys $rows] 0]] 1]}]
set rows_y0 [tcl::mathfunc::min {*}[lmap {name row} $rows { lindex $row 1 }]]
set rows_by_index {}
dict for {name row} $rows {
    dict lappend rows_by_index [expr {([lindex $row 1] - $rows_y0) / $row_height}] $name
}
set blocked {}
proc block_box {x0 y0 x1 y1} {
    set first [expr {max(0, int(floor(($y0 - $::rows_y0) / double($::row_height))))}]
    set last [expr {int(floor(($y1 - 1 - $::rows_y0) / double($::row_height)))}]
    for {set index $first} {$index <= $last} {incr index} {
        if {![dict exists $::rows_by_index $index]} continue
        foreach name [dict get $::rows_by_index $index] {
            lassign [dict get $::rows $name] row_x0 row_y0 row_x1
            if {$x1 > $row_x0 && $x0 < $row_x1} { dict lappend ::blocked $name [list $x0 $x1] }
        }
    }
}

set cells 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $fill_cells} continue
    set box [$inst getBBox]
    block_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    incr cells
}

set tech [ord::get_db_tech]
set metal1 [$tech findLayer Metal1]
set metal2 [$tech findLayer Metal2]
set clearance [expr {max([$metal1 getSpacing], [$metal2 getSpacing])}]
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set wired 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr wired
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
        block_box [expr {$x0 - $clearance}] [expr {$y0 - $clearance}] [expr {$x1 + $clearance}] [expr {$y1 + $clearance}]
    }
}

set file [open $survey_dir/rows.txt w]
puts $file "# row x0 y0 x1 y1 site orient, then blocked spans x0 x1 in database units ($dbu a micron)"
dict for {name row} $rows {
    set spans [expr {[dict exists $blocked $name] ? [dict get $blocked $name] : {}}]
    puts $file "row $name $row"
    foreach span [lsort -integer -index 0 $spans] { puts $file "blocked $span" }
}
close $file
puts "survey: $cells cells and the wiring of $wired nets mark [dict size $blocked] rows"

# Nets by their drivers and loads
proc driver_of {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} { return [list cell $iterm] }
    }
    return {none {}}
}

proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT" && ![$iterm isSpecial]} { lappend loads $iterm }
    }
    return $loads
}

proc fanout_of {net} {
    set count [llength [loads_of $net]]
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { incr count }
    }
    return $count
}

# Root of a net through buffers and inverters, and whether a clock gate lies on the way
proc root_of {net} {
    if {[dict exists $::roots [$net getName]]} { return [dict get $::roots [$net getName]] }
    lassign [driver_of $net] kind driver
    set result [list [$net getName] 0]
    if {$kind eq "cell"} {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getIoType] eq "INPUT" && ![$iterm isSpecial] && [$iterm getNet] ne "NULL"} { lappend inputs $iterm }
        }
        if {[regexp {^sg13g2_(buf|dlygate)} $master] && [llength $inputs] == 1} {
            set result [root_of [[lindex $inputs 0] getNet]]
        } elseif {[regexp {^sg13g2_inv} $master] && [llength $inputs] == 1} {
            lassign [root_of [[lindex $inputs 0] getNet]] root gated
            set result [list [expr {[string index $root 0] eq "!" ? [string range $root 1 end] : "!$root"}] $gated]
        } elseif {[$inst findITerm GATE] ne "NULL" && [[$inst findITerm CLK] getNet] ne "NULL"} {
            lassign [root_of [[$inst findITerm CLK] getNet]] root gated
            set result [list $root 1]
        }
    }
    dict set ::roots [$net getName] $result
    return $result
}
set roots {}

proc place_of {iterm} {
    lassign [center_of [$iterm getInst]] x y
    list $x $y
}

# Trees: every net from a root through buffers and inverters, with its fanout and the places of
# its pins. Only nets of the root's own polarity are given.
proc tree_nets {root_net} {
    set found [list $root_net]
    set queue [list [list $root_net 0]]
    while {[llength $queue]} {
        lassign [lindex $queue 0] net inverted
        set queue [lrange $queue 1 end]
        foreach iterm [loads_of $net] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![regexp {^sg13g2_(buf|inv)} $master]} continue
            set parity [expr {[string match sg13g2_inv* $master] ? !$inverted : $inverted}]
            foreach output [$inst getITerms] {
                if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                    if {!$parity} { lappend found [$output getNet] }
                    lappend queue [list [$output getNet] $parity]
                }
            }
        }
    }
    return $found
}

proc net_line {kind net} {
    lassign [driver_of $net] driver_kind driver
    if {$driver_kind eq "cell"} {
        set driver_text "[[$driver getInst] getName] [[[$driver getInst] getMaster] getName] [join [place_of $driver]]"
    } else {
        set driver_text "$driver port 0 0"
    }
    set places [join [lmap iterm [loads_of $net] { join [place_of $iterm] , }]]
    return "$kind [$net getName] [fanout_of $net] $driver_text $places"
}

# Flip-flops, with their clock, reset and scan_en nets
set flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^sg13g2_s?df} [$master getName]]} continue
    lappend flops $inst
}

set file [open $survey_dir/flops.txt w]
puts $file "# flop master x y clock_net reset_net"
foreach inst $flops {
    set clock_net [[$inst findITerm CLK] getNet]
    set reset [$inst findITerm RESET_B]
    set reset_net [expr {$reset ne "NULL" && [$reset getNet] ne "NULL" ? [[$reset getNet] getName] : "-"}]
    puts $file "flop [$inst getName] [[$inst getMaster] getName] [join [center_of $inst]] [$clock_net getName] $reset_net"
}
close $file
puts "survey: [llength $flops] flip-flops"

# Reset trees: each flop's reset traced to its root. The core's synchronized reset is the root
# that clk's flops take most; hclk's is the hresetn port's net.
set by_root {}
foreach inst $flops {
    set reset [$inst findITerm RESET_B]
    if {$reset eq "NULL" || [$reset getNet] eq "NULL"} continue
    lassign [root_of [$reset getNet]] root
    set clock_root [lindex [root_of [[$inst findITerm CLK] getNet]] 0]
    dict incr by_root "$clock_root $root"
}
set reset_nets {}
set file [open $survey_dir/taps.txt w]
puts $file "# kind net fanout driver master x y, then the places x,y of its loads"
foreach {domain port} {clk clk hclk hclk} {
    set best ""
    set best_count 0
    dict for {pair count} $by_root {
        lassign $pair clock_root root
        if {$clock_root ne $port} continue
        if {$domain eq "hclk" && $root ne "hresetn"} continue
        # A tie cell's net holds the reset pins of flops without a reset
        set root_net [$block findNet $root]
        if {$root_net eq "NULL"} continue
        lassign [driver_of $root_net] kind driver
        if {$kind eq "cell" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
        if {$count > $best_count} {
            set best $root
            set best_count $count
        }
    }
    if {$best eq ""} { error "no reset root for $domain" }
    puts "survey: $domain reset root $best, $best_count flops"
    foreach net [tree_nets [$block findNet $best]] {
        puts $file [net_line reset_$domain $net]
        lappend reset_nets $net
    }
}
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
foreach net [tree_nets $scan_enable] { puts $file [net_line scan_en $net] }
close $file

# Clock leaves: nets that drive flops' clock pins, their domain, whether a clock gate lies on the
# way, and the arrivals at their sinks at each corner
foreach corner {slow typ fast} {
    foreach library [concat [dict get $cell_libs $corner] [dict get $macro_libs $corner]] { read_liberty $library }
    read_spef -name $corner $::env(ECO_START_SPEF)
}
# Port budgets count from the built tree, as in the flow's later stages
set clock_tree_built 1
read_sdc -mode func $func_sdc
foreach corner {slow typ fast} {
    define_scene $corner -mode func -liberty [concat [dict get $cell_libs $corner] [dict get $macro_libs $corner]] -spef $corner
}
set_mode func
set_propagated_clock [all_clocks]

# Slack of each flop: hold at its D pin and setup through its Q pin, the worst of the corners. A
# tap that delays a clock net eats the hold slack of the flops below it and the setup slack of
# the paths that they launch.
set flop_slack {}
set file [open $survey_dir/slack.txt w]
puts $file "# flop hold_at_D setup_from_Q (ns), at the period of CLK_PERIOD_NS"
foreach inst $flops {
    set name [string map {[ \\[ ] \\]} [string map {\\ {}} [$inst getName]]]
    set hold [get_property [get_pins $name/D] slack_min]
    set setup [get_property [get_pins $name/Q] slack_max]
    dict set flop_slack [$inst getName] [list $hold $setup]
    puts $file "slack [$inst getName] $hold $setup"
}
close $file

# Recovery slack of the flops below each reset net: a tap's wire delays their reset
set file [open $survey_dir/recovery.txt w]
puts $file "# reset net, least recovery slack of the flops below it (ns)"
foreach net $reset_nets {
    set worst 1e9
    set queue [list $net]
    while {[llength $queue]} {
        set current [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [loads_of $current] {
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "RESET_B"} {
                set name [string map {[ \\[ ] \\]} [string map {\\ {}} [$inst getName]]]
                set slack [get_property [get_pins $name/RESET_B] slack_max]
                if {$slack ne "" && $slack < $worst} { set worst $slack }
            } elseif {[regexp {^sg13g2_(buf|inv)} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
                }
            }
        }
    }
    puts $file "recovery [$net getName] [format %.4f $worst]"
}
close $file

set leaves {}
foreach inst $flops {
    set net [[$inst findITerm CLK] getNet]
    dict lappend leaves [$net getName] $inst
}

proc latency {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
    if {![regexp {\((\S+) \^\) r ([-0-9.e]+):([-0-9.e]+)} $text -> clock early late]} { return "" }
    expr {($early + $late) / 2}
}

set file [open $survey_dir/leaves.txt w]
puts $file "# leaf net domain gated fanout driver master x y, latencies min,max at slow typ fast, then sink places"
set sink_latency {}
dict for {name sinks} $leaves {
    set net [$block findNet $name]
    lassign [root_of $net] root gated
    set values {}
    foreach corner {slow typ fast} {
        set arrivals {}
        foreach inst $sinks {
            set value [latency [get_pins "[string map {[ \\[ ] \\]} [string map {\\ {}} [$inst getName]]]/CLK"] $corner]
            if {$value eq ""} { error "no clock arrival at [$inst getName] at $corner" }
            lappend arrivals $value
            dict set sink_latency $corner [$inst getName] $value
        }
        lappend values [format %.4f,%.4f [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
    }
    lassign [driver_of $net] kind driver
    if {$kind ne "cell"} { error "leaf $name has no driving cell" }
    set places [join [lmap inst $sinks { join [center_of $inst] , }]]
    puts $file "leaf $name $root $gated [fanout_of $net] [[$driver getInst] getName] [[[$driver getInst] getMaster] getName] [join [place_of $driver]] [join $values] $places"
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin {A_CLK B_CLK} {
        if {[$inst findITerm $pin] eq "NULL"} continue
        set values {}
        foreach corner {slow typ fast} {
            set value [latency [get_pins [$inst getName]/$pin] $corner]
            if {$value eq ""} { error "no clock arrival at [$inst getName]/$pin at $corner" }
            dict set sink_latency $corner [$inst getName]/$pin $value
            lappend values [format %.4f $value]
        }
        puts $file "macro [$inst getName]/$pin [join $values]"
    }
}
# Sinks below a clock net, through buffers, inverters and clock gates
proc sinks_below {net} {
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [loads_of $net] {
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            set master [[$inst getMaster] getName]
            if {[[$inst getMaster] isBlock]} {
                lappend found [$inst getName]/$pin
            } elseif {[regexp {^sg13g2_s?df} $master] && $pin eq "CLK"} {
                lappend found [$inst getName]
            } elseif {[regexp {^sg13g2_(buf|inv)} $master] || ([$inst findITerm GATE] ne "NULL" && $pin eq "CLK")} {
                foreach output [$inst getITerms] {
                    if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
                }
            }
        }
    }
    return $found
}

# Ungated clock nets: from each clock port through buffers and inverters, up to the clock gates,
# with the arrivals at their loads
foreach clock {clk hclk} {
    foreach net [tree_nets [[$block findBTerm $clock] getNet]] {
        set values {}
        foreach corner {slow typ fast} {
            set arrivals {}
            foreach iterm [loads_of $net] {
                set inst [$iterm getInst]
                set pin "[string map {[ \\[ ] \\]} [string map {\\ {}} [$inst getName]]]/[[$iterm getMTerm] getName]"
                set value [latency [get_pins $pin] $corner]
                if {$value ne ""} { lappend arrivals $value }
            }
            if {![llength $arrivals]} { error "no clock arrival at the loads of [$net getName] at $corner" }
            lappend values [format %.4f,%.4f [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
        }
        set below [sinks_below $net]
        set downstream {}
        foreach corner {slow typ fast} {
            set arrivals [lmap sink $below { dict get $sink_latency $corner $sink }]
            lappend downstream [format %.4f,%.4f [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
        }
        set parent -
        lassign [driver_of $net] kind driver
        if {$kind eq "cell"} {
            foreach iterm [[$driver getInst] getITerms] {
                if {[$iterm getIoType] eq "INPUT" && ![$iterm isSpecial] && [$iterm getNet] ne "NULL"} {
                    set parent [[$iterm getNet] getName]
                }
            }
        }
        set hold_below 1e9
        set setup_below 1e9
        foreach sink $below {
            if {![dict exists $flop_slack $sink]} continue
            lassign [dict get $flop_slack $sink] hold setup
            if {$hold ne "" && $hold < $hold_below} { set hold_below $hold }
            if {$setup ne "" && $setup < $setup_below} { set setup_below $setup }
        }
        puts $file "clocknet [$net getName] $clock [fanout_of $net] [join $values] [join $downstream] [llength $below] [llength [lsearch -all $below */*]] [format %.4f $hold_below] [format %.4f $setup_below] $parent [lrange [net_line $clock $net] 3 end]"
    }
}

close $file
puts "survey: [dict size $leaves] clock leaves"
