# Clock insertion delay and skew at every corner and mode
source flow/settings.tcl

proc setting {name default} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

# The specification's limits, in ns
set max_insertion [setting CLOCK_TREE_MAX_INSERTION 3.0]
set max_skew [setting CLOCK_TREE_MAX_SKEW 0.6]
# Liberty's fanout limit, which binds clock nets too
set max_fanout [setting CLOCK_TREE_MAX_FANOUT 8]
set layout [setting CLOCK_TREE_LAYOUT ""]
set spef [setting CLOCK_TREE_SPEF ""]
set work [setting CLOCK_TREE_WORK build/checks/clock_tree]
set modes {func shift}
set corners {slow typ fast}
set clocks {clk hclk}

set failures {}
proc fail {message} {
    puts "FAIL $message"
    lappend ::failures $message
}

# Layout
if {$layout eq "" || ![file exists $layout]} {
    puts "FAIL no layout at '$layout' (CLOCK_TREE_LAYOUT)"
    exit 1
}
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
if {[file extension $layout] eq ".odb"} {
    read_db $layout
} else {
    read_def $layout
}
set block [ord::get_db_block]
puts "layout $layout"

# Parasitics
# Without a SPEF, a routed layout is extracted here with the platform's rules, which hold one RC
# corner, and a placed one gets estimates after the scenes are set up.
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} { incr routed }
}
if {[string match *CORNER* $spef]} {
    set parasitics "from $spef, one file for each corner"
} elseif {$spef ne ""} {
    set parasitics "from $spef, one RC corner for all"
} elseif {$routed} {
    define_process_corner -ext_model_index 0 rules
    extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
    file mkdir $work
    set spef $work/extracted.spef
    write_spef $spef
    set parasitics "EXTRACTED here from $routed routed nets, one RC corner for all"
} else {
    set parasitics "ESTIMATED from placement, the same wire RC at every corner"
}

# Modes and corners
# CORNER in the SPEF's name stands for each corner's own file.
foreach corner $corners {
    foreach library [concat [dict get $cell_libs $corner] [dict get $macro_libs $corner]] { read_liberty $library }
}
foreach mode $modes {
    read_sdc -mode $mode constraints/$mode.sdc
}
if {$spef ne ""} {
    foreach corner $corners {
        set file [string map [list CORNER $corner] $spef]
        if {![file exists $file]} {
            puts "FAIL no parasitics at $file"
            exit 1
        }
        read_spef -name $corner $file
    }
}
foreach mode $modes {
    foreach corner $corners {
        set libraries [concat [dict get $cell_libs $corner] [dict get $macro_libs $corner]]
        if {$spef ne ""} {
            define_scene ${corner}_$mode -mode $mode -liberty $libraries -spef $corner
        } else {
            define_scene ${corner}_$mode -mode $mode -liberty $libraries
        }
    }
    set_mode $mode
    set_propagated_clock [all_clocks]
}
if {$spef eq ""} {
    source $rc_script
    estimate_parasitics -placement
}
puts "parasitics: $parasitics"

# Sinks
# Registers come from the timer. The SRAMs' clock pins are added by name, because their Liberty
# gives them no register.
set sinks {}
foreach mode $modes {
    set_mode $mode
    foreach clock $clocks {
        set pins [all_registers -rise_clock $clock -edge_triggered -clock_pins]
        set falling [all_registers -fall_clock $clock -edge_triggered -clock_pins]
        if {[llength $falling]} {
            fail "$mode: [llength $falling] registers clocked on the falling edge of $clock, which this check does not measure"
        }
        dict set sinks $mode $clock $pins
    }
}
set macro_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macro_pins {*}[get_pins -of_objects [get_cells [$inst getName]] -filter "name == A_CLK || name == B_CLK"]
}
if {![llength $macro_pins]} { fail "no SRAM clock pins in the layout" }
puts "sinks: [llength $macro_pins] SRAM clock pins"
foreach mode $modes {
    dict set sinks $mode clk [concat [dict get $sinks $mode clk] $macro_pins]
}

# Tree structure
# Each sink's clock is traced back to its port, through buffers, inverters and clock gates. A
# built tree has at least one buffer or inverter on every path and no clock net wider than the
# fanout limit.
proc driver_of {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} { return [list cell $iterm] }
    }
    return {none {}}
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

# {port repeaters gates nets} of the path from a clock port to the net
proc trace {net} {
    if {[dict exists $::traced [$net getName]]} { return [dict get $::traced [$net getName]] }
    lassign [driver_of $net] kind driver
    if {$kind eq "port"} {
        set result [list $driver 0 0 [list $net]]
    } elseif {$kind eq "none"} {
        set result [list "" 0 0 [list $net]]
    } else {
        set inst [$driver getInst]
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getIoType] eq "INPUT" && ![$iterm isSpecial] && [$iterm getNet] ne "NULL"} {
                lappend inputs $iterm
            }
        }
        set clock_input [$inst findITerm CLK]
        if {$clock_input ne "NULL" && [$clock_input getNet] ne "NULL"} {
            lassign [trace [$clock_input getNet]] port repeaters gates nets
            set result [list $port $repeaters [expr {$gates + 1}] [linsert $nets end $net]]
        } elseif {[llength $inputs] == 1} {
            lassign [trace [[lindex $inputs 0] getNet]] port repeaters gates nets
            set result [list $port [expr {$repeaters + 1}] $gates [linsert $nets end $net]]
        } else {
            set result [list "[$inst getName] ([[$inst getMaster] getName])" 0 0 [list $net]]
        }
    }
    dict set ::traced [$net getName] $result
    return $result
}

set traced {}
set built {}
foreach clock $clocks {
    set pins [dict get $sinks func $clock]
    set bare 0
    set strays {}
    set levels {}
    set widest 0
    set wide_nets 0
    set seen {}
    foreach pin $pins {
        set iterm [lindex [sta::sta_to_db_pin $pin] 0]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            lappend strays "[get_full_name $pin]: not connected"
            continue
        }
        lassign [trace [$iterm getNet]] port repeaters gates nets
        if {$port ne $clock} { lappend strays "[get_full_name $pin]: traced to '$port'" }
        if {$repeaters == 0} { incr bare }
        lappend levels $repeaters
        foreach net $nets {
            if {[dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            set fanout [fanout_of $net]
            if {$fanout > $widest} { set widest $fanout }
            if {$fanout > $max_fanout} { incr wide_nets }
        }
    }
    if {![llength $pins]} {
        fail "$clock has no sinks"
        continue
    }
    puts [format "tree %-5s %5d sinks, %d to %d buffers deep, widest clock net %d, %d nets over %d" \
        $clock [llength $pins] [tcl::mathfunc::min {*}$levels] [tcl::mathfunc::max {*}$levels] $widest $wide_nets $max_fanout]
    foreach stray [lrange $strays 0 9] { puts "    $stray" }
    if {[llength $strays]} { fail "$clock: [llength $strays] sinks not traced to the port $clock" }
    if {$bare || $wide_nets} {
        fail "$clock: NO BUILT CLOCK TREE ($bare sinks without a buffer from the port, $wide_nets nets over fanout $max_fanout)"
    } else {
        lappend built $clock
    }
}

# Insertion delay and skew
# A sink's latency is the rising edge's arrival midway between early and late. That undoes the
# SDC's symmetric 5% derate, which is margin for the path checks and no property of the tree.
proc latency {pin scene clock} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
    set pattern "\\($clock \\^\\) r (\[-0-9.e\]+):(\[-0-9.e\]+)"
    if {![regexp $pattern $text -> early late]} { return "" }
    expr {($early + $late) / 2}
}

puts ""
puts [format "%-6s %-6s %-5s %6s %8s %8s %8s  %s" corner mode clock sinks min max skew verdict]
foreach mode $modes {
    foreach corner $corners {
        set scene ${corner}_$mode
        foreach clock $clocks {
            set values {}
            set missing {}
            foreach pin [dict get $sinks $mode $clock] {
                set value [latency $pin $scene $clock]
                if {$value eq ""} { lappend missing $pin } else { lappend values $value }
            }
            if {[llength $missing]} {
                fail "$scene $clock: no arrival at [llength $missing] sinks, such as [get_full_name [lindex $missing 0]]"
            }
            if {![llength $values]} {
                fail "$scene $clock: nothing measured"
                continue
            }
            set low [tcl::mathfunc::min {*}$values]
            set high [tcl::mathfunc::max {*}$values]
            set skew [expr {$high - $low}]
            set problems {}
            if {$high > $max_insertion} { lappend problems "insertion over $max_insertion" }
            if {$skew > $max_skew} { lappend problems "skew over $max_skew" }
            if {$clock ni $built} { lappend problems "no tree" }
            set verdict [expr {[llength $problems] ? "FAIL [join $problems {, }]" : "pass"}]
            puts [format "%-6s %-6s %-5s %6d %8.3f %8.3f %8.3f  %s" $corner $mode $clock [llength $values] $low $high $skew $verdict]
            if {[llength $problems] && $clock in $built} { lappend failures "$scene $clock: [join $problems {, }]" }
        }
    }
}
puts ""

if {[llength $failures]} {
    puts "clock tree: FAIL, [llength $failures] problems (limits: insertion $max_insertion ns, skew $max_skew ns)"
    exit 1
}
puts "clock tree: pass (limits: insertion $max_insertion ns, skew $max_skew ns)"
