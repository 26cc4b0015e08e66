# ECO 2 tap trial: each spare flop of the ECO 2 layout joined to its clock, reset and scan_en
# taps in a copy, and only the nets whose pins change routed again
source [file join [file dirname [info script]] .. flow common.tcl]

read_db $::env(ECO_START_DB)
load_libraries $repair_corners
read_tree_constraints
set_routing_layers -signal $signal_layers
set block [ord::get_db_block]

set spare_flop_master sg13g2_sdfrbpq_1
set tie_master sg13g2_tielo
# The cells' fanout limit, which sign-off applies to clock nets too
set tap_max_fanout 8
set tap_pins {CLK clock RESET_B reset SCE scan_en}

proc stop {message} {
    puts "trial: FAIL $message"
    exit 1
}

# Names in the taps file may come with or without the database's escapes
proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { set inst [$::block findInst [string map {[ \\[ ] \\]} $name]] }
    return $inst
}

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { set net [$::block findNet [string map {[ \\[ ] \\]} $name]] }
    return $net
}

proc fanout_of {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT" && ![$iterm isSpecial]} { incr count }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { incr count }
    }
    return $count
}

proc on_tie {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![string match spare_* [$net getName]]} { return 0 }
    foreach driver [$net getITerms] {
        if {[$driver getIoType] eq "OUTPUT"} { return [expr {[[[$driver getInst] getMaster] getName] eq $::tie_master}] }
    }
    return 0
}

# Where a net comes from: {root inversions gates}. The root is a port or the first cell that is
# neither a buffer, an inverter nor a clock gate; inversions count modulo two.
set sources {}
proc source_of {net} {
    set key [$net getName]
    if {[dict exists $::sources $key]} { return [dict get $::sources $key] }
    set result [list "[$net getName] (undriven)" 0 0]
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { set result [list [$bterm getName] 0 0] }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "OUTPUT"} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set inputs {}
        foreach input [$inst getITerms] {
            if {[$input getIoType] eq "INPUT" && ![$input isSpecial] && [$input getNet] ne "NULL"} { lappend inputs $input }
        }
        if {$master in $::clock_gate_cells} {
            lassign [source_of [[$inst findITerm CLK] getNet]] root inversions gates
            set result [list $root $inversions [expr {$gates + 1}]]
        } elseif {[llength $inputs] == 1 && [regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
            lassign [source_of [[lindex $inputs 0] getNet]] root inversions gates
            set result [list $root [expr {($inversions + [string match sg13g2_inv* $master]) % 2}] $gates]
        } else {
            set result [list "[$inst getName]/[[$iterm getMTerm] getName]" 0 0]
        }
    }
    dict set ::sources $key $result
    return $result
}

# Reset roots by domain: the bus reset port, and for the core the synchronizer's output or the
# test-mode bypass behind it. Flops that the RTL gives no reset have RESET_B on a tie-high tree,
# which must never be taken for the core's reset.
set core_reset_net u_reset_sync.second_stage
set reset_roots {clk {} hclk hresetn}
set core_reset [find_net $core_reset_net]
if {$core_reset eq "NULL"} { stop "no net $core_reset_net" }
foreach iterm [$core_reset getITerms] {
    foreach output [[$iterm getInst] getITerms] {
        if {[$output getIoType] eq "OUTPUT"} {
            dict lappend reset_roots clk "[[$iterm getInst] getName]/[[$output getMTerm] getName]"
        }
    }
}

# What the functional flops of each domain see on their clock, reset and scan enable pins. A tap
# must come from one of those roots with the same polarity, and a clock tap from no clock gate.
set expected {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] || ![[$inst getMaster] isSequential]} continue
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
    set domain [lindex [source_of [$clock getNet]] 0]
    if {$domain ni {clk hclk}} continue
    foreach {pin kind} $tap_pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set source [lrange [source_of [$iterm getNet]] 0 1]
        if {$kind eq "reset" && [lindex $source 0] ni [dict get $reset_roots $domain]} continue
        dict set expected $domain $kind $source 1
    }
}
foreach domain {clk hclk} {
    foreach {pin kind} $tap_pins {
        if {![dict exists $expected $domain $kind]} { stop "no functional flop of $domain has a $kind to compare a tap with" }
        set roots [lmap source [dict keys [dict get $expected $domain $kind]] {
            lassign $source root inversions
            expr {$inversions ? "$root inverted" : $root}
        }]
        puts "trial: $domain flops take $kind from [join $roots {, }]"
    }
}

# Taps
set taps_file $::env(TRIAL_TAPS)
if {![file exists $taps_file]} { stop "no taps file at $taps_file" }
set taps {}
set channel [open $taps_file]
set number 0
foreach line [split [read $channel] \n] {
    incr number
    if {[regexp {^\s*(#.*)?$} $line]} continue
    if {![regexp {^tap (\S+) (clk|hclk) (\S+) (\S+) (\S+)(?: (\S+))?$} [string trim $line] -> flop domain clock reset scan_en buffer]} {
        stop "$taps_file line $number is not a tap line: $line"
    }
    if {[dict exists $taps $flop]} { stop "$flop has two lines in $taps_file" }
    if {$buffer eq ""} { set buffer - }
    dict set taps $flop [dict create domain $domain clock $clock reset $reset scan_en $scan_en buffer $buffer]
}
close $channel
if {![dict size $taps]} { stop "$taps_file lists no flop" }

# Planned joins
# Every pin must still be on a tie net of the islands, and every tap net must exist and keep to
# the fanout limit with all of its new loads counted. A flop far from its clock tap takes the
# clock through its island's spare buffer: the buffer's input joins the tap, and a new net from
# its output feeds the flops that name it.
set joins {}
set loads {}
set kinds {}
set buffers {}
set problems {}
dict for {name tap} $taps {
    set inst [find_inst $name]
    if {$inst eq "NULL"} { lappend problems "no instance $name"; continue }
    if {[[$inst getMaster] getName] ne $spare_flop_master} {
        lappend problems "$name is a [[$inst getMaster] getName], not a $spare_flop_master"
        continue
    }
    foreach {pin kind} $tap_pins {
        # A pin that the plan gives no tap stays tied
        if {[dict get $tap $kind] eq "-"} continue
        set iterm [$inst findITerm $pin]
        if {![on_tie $iterm]} {
            lappend problems "$name/$pin is not on a tie net"
            continue
        }
        set tie [$iterm getNet]
        set net [find_net [dict get $tap $kind]]
        if {$net eq "NULL"} { lappend problems "$name: no net [dict get $tap $kind] for its $kind tap"; continue }
        if {[$net isSpecial] || [string match spare_* [$net getName]]} {
            lappend problems "$name: [$net getName] cannot be a $kind tap"
            continue
        }
        lassign [source_of $net] root inversions gates
        set domain [dict get $tap domain]
        if {![dict exists $expected $domain $kind [list $root $inversions]] || $gates} {
            lappend problems "$name: its $kind tap [$net getName] comes from $root ([expr {$inversions ? "inverted" : "not inverted"}], $gates clock gates), unlike the $kind of the $domain flops"
            continue
        }
        set buffer_name [dict get $tap buffer]
        if {$kind eq "clock" && $buffer_name ne "-"} {
            if {![dict exists $buffers $buffer_name]} {
                set buffer [find_inst $buffer_name]
                if {$buffer eq "NULL" || ![string match spare_* [$buffer getName]] || ![string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
                    lappend problems "$name: $buffer_name is not a spare buffer"
                    continue
                }
                set input ""
                set output ""
                foreach term [$buffer getITerms] {
                    if {[$term isSpecial]} continue
                    if {[$term getIoType] eq "INPUT"} { set input $term }
                    if {[$term getIoType] eq "OUTPUT"} { set output $term }
                }
                set buffer_net "[$buffer getName]_out"
                if {![on_tie $input] || [$output getNet] ne "NULL" || [$block findNet $buffer_net] ne "NULL"} {
                    lappend problems "$name: $buffer_name is not a free spare buffer with its input tied"
                    continue
                }
                dict set buffers $buffer_name [list $output $buffer_net [$net getName]]
                lappend joins [list $input [$input getNet] [$net getName]]
                dict incr loads [$net getName]
                dict set kinds [$net getName] $kind
            }
            lassign [dict get $buffers $buffer_name] output buffer_net buffer_tap
            if {$buffer_tap ne [$net getName]} {
                lappend problems "$name: $buffer_name takes the clock from $buffer_tap, not from [$net getName]"
                continue
            }
            lappend joins [list $iterm $tie $buffer_net]
            continue
        }
        lappend joins [list $iterm $tie [$net getName]]
        dict incr loads [$net getName]
        dict set kinds [$net getName] $kind
    }
}
set report [open $report_dir/trial_taps.txt w]
puts $report [format "%-48s %-8s %6s %6s" net kind before after]
dict for {name added} $loads {
    set before [fanout_of [find_net $name]]
    set after [expr {$before + $added}]
    puts $report [format "%-48s %-8s %6d %6d" $name [dict get $kinds $name] $before $after]
    if {$after > $tap_max_fanout} {
        lappend problems "tap net $name would have $after loads ($before + $added), over the fanout limit of $tap_max_fanout"
    }
}
close $report
if {[llength $problems]} {
    foreach problem $problems { puts "    $problem" }
    stop "[llength $problems] problems with the taps"
}

# Joins
set named {}
dict for {buffer_name buffer} $buffers {
    lassign $buffer output buffer_net
    $output connect [odb::dbNet_create $block $buffer_net]
}
foreach join $joins {
    lassign $join iterm tie name
    set net [$block findNet $name]
    $iterm disconnect
    $iterm connect $net
    dict set named [$tie getName] $tie
    dict set named $name $net
}

# A tie net left with its driver alone loses its wires and is not routed
set unloaded {}
dict for {name net} $named {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    dict unset named $name
    lappend unloaded $name
}
set list [open $report_dir/trial_nets.txt w]
puts $list "# nets whose pins the trial changes, routed again"
foreach name [dict keys $named] { puts $list "net $name" }
foreach name $unloaded { puts $list "unloaded $name" }
close $list
puts "trial: [dict size $taps] spare flops, [dict size $buffers] clock buffers, [llength $joins] pins joined, [dict size $loads] tap nets, [dict size $named] nets to route, [llength $unloaded] tie nets left without loads"

write_def $build_dir/trial_join.def

# Named nets lose their wires, the others are held as special wiring
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set held 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {[dict exists $named [$net getName]]} {
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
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
puts "trial: $held nets held"

global_route
detailed_route -output_drc $report_dir/trial_route.drc.rpt

# The router can leave a ring in a net that lost pins. Such nets, tie nets aside, are found one at a time, with
# every other routed net marked special for the check, lose their wires and are routed again.
proc faulty_nets {names} {
    set found {}
    foreach name $names { [$::block findNet $name] setSpecial }
    foreach name $names {
        set net [$::block findNet $name]
        $net clearSpecial
        if {[check_wiring] > 0} { lappend found $name }
        $net setSpecial
    }
    foreach name $names { [$::block findNet $name] clearSpecial }
    return $found
}
for {set round 1} {$round <= 3} {incr round} {
    set faulty [faulty_nets [lsearch -all -inline -not -glob [dict keys $named] spare_i*_lo_*]]
    if {![llength $faulty]} break
    puts "trial: routing round $round left wiring faults on [join $faulty {, }]; they are routed again"
    foreach name $faulty { odb::dbWire_destroy [[$block findNet $name] getWire] }
    detailed_route -output_drc $report_dir/trial_route.drc.rpt
}

# The scratch copy gives only the named nets' routes; the held nets' wiring comes from the join
foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    $net destroySWires
    $net clearSpecial
}
write_def $build_dir/trial_route_scratch.def
