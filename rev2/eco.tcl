# Last repairs on the routed block, as in release 1.1, with the SRAM clock buffers sized first
# Timing comes from sign-off's own parasitics where ECO_SPEF_DIR holds them (one SPEF a corner,
# named after the corner's library), else from a fresh extraction. Only the nets of new, resized
# or moved cells are routed again.
source [file join [file dirname [info script]] ../flow/common.tcl]
source [file join [file dirname [info script]] settings.tcl]

open_stage detail_route
load_libraries $repair_corners
read_tree_constraints
set_routing_layers -signal $signal_layers
set block [ord::get_db_block]
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} { return $iterm }
    }
    return ""
}

set spef_dir [expr {[info exists ::env(ECO_SPEF_DIR)] ? $::env(ECO_SPEF_DIR) : ""}]
set spefs {}
foreach corner $repair_corners {
    set found [glob -nocomplain $spef_dir/${corner}_*.spef]
    if {[llength $found] == 1} { dict set spefs $corner [lindex $found 0] }
}
if {[dict size $spefs] == [llength $repair_corners]} {
    dict for {corner spef} $spefs {
        puts "eco: $corner parasitics from $spef"
        read_spef -corner $corner $spef
    }
} elseif {$spef_dir ne ""} {
    error "eco: $spef_dir holds no single SPEF for each of the corners $repair_corners"
} else {
    puts "eco: no sign-off parasitics named, extracting"
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $build_dir/eco_before.spef
    read_spef $build_dir/eco_before.spef
}
report_worst_slack -max
report_worst_slack -min

# Cells as they stand
proc cell_states {} {
    set states {}
    foreach inst [$::block getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $states
}
set before [cell_states]

global_route -start_incremental

# SRAM clocks on extracted wires
# The tree step aims each SRAM's clock macro_clock_lead ahead of its capture registers on
# placement estimates, which take the long SRAM clock wires as slow. On extracted wires the lead
# came out up to 0.7 ns, over the skew limit, and a buffer that taps high up the tree can leave its
# pins with a slow edge. The lead is set again here on extracted wires, to macro_clock_eco_lead.
# Each SRAM clock buffer takes the size, and a delay cell ahead of it if need be, that brings its
# pins closest to the lead and no later, or else as early as it can, with their transition in the
# margin.
proc late_arrival {pin} {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || ![string is double $arrival]} { error "no clock arrival at [get_full_name $pin]" }
    return $arrival
}

proc worst_slew {pins} { tcl::mathfunc::max {*}[lmap pin $pins { get_property $pin slew_max }] }

proc capture_mean {macro} {
    set total 0.0
    set count 0
    set data [get_pins -of_objects [get_cells $macro] -filter "direction == output"]
    foreach path [find_timing_paths -from $data -path_delay max -group_path_count 10000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set capture [[sta::sta_to_db_pin [get_property $path endpoint]] getInst]
        if {[$capture findITerm CLK] eq "NULL"} continue
        set total [expr {$total + [late_arrival [get_pins [$capture getName]/CLK]]}]
        incr count
    }
    if {$count == 0} { error "$macro: no capture register found for its read data" }
    expr {$total / $count}
}

# Delay cell ahead of a buffer, on the buffer's place
proc add_delay {buffer master} {
    set input [$buffer findITerm A]
    set tap [$input getNet]
    set name [$buffer getName]_delay
    set delay [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $::block ${name}_out]
    $net setSigType CLOCK
    lassign [$buffer getLocation] x y
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    $input disconnect
    [$delay findITerm A] connect $tap
    [$delay findITerm X] connect $net
    $input connect $net
    return $delay
}

proc remove_delay {buffer delay} {
    set tap [[$delay findITerm A] getNet]
    set net [[$delay findITerm X] getNet]
    set input [$buffer findITerm A]
    $input disconnect
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $net
    $input connect $tap
}

proc set_master {inst master} { $inst swapMaster [[ord::get_db] findMaster $master] }

set sram_report [open $report_dir/eco.sram_clocks.txt w]
puts $sram_report [format "%-50s %7s %7s %7s %6s %7s  %-14s %-22s" macro capture target before slew after buffer delay]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set pins [get_pins -of_objects [get_cells $name] -filter "name == A_CLK || name == B_CLK"]
    set driver [net_driver [[sta::sta_to_db_pin [lindex $pins 0]] getNet]]
    if {$driver eq ""} { error "no driver on the clock of $name" }
    set buffer [$driver getInst]
    if {[[$buffer getMaster] getName] ni $macro_clock_buffers} { error "$name is clocked by [$buffer getName], not an SRAM clock buffer" }
    # The tree step holds the buffer against repair, which would size it for the flops' skew
    unset_dont_touch [get_cells [$buffer getName]]
    set target [expr {[capture_mean $name] - $macro_clock_eco_lead}]
    set first_arrival [late_arrival [lindex $pins 0]]
    set first_slew [worst_slew $pins]
    set first_size [[$buffer getMaster] getName]

    set best {}
    set earliest {}
    foreach delay_master [concat [list {}] $macro_clock_delays] {
        set delay [expr {$delay_master eq "" ? "" : [add_delay $buffer $delay_master]}]
        foreach size $macro_clock_buffers {
            set_master $buffer $size
            set arrival [late_arrival [lindex $pins 0]]
            set slew [worst_slew $pins]
            if {$slew > $macro_clock_max_slew} continue
            if {![llength $earliest] || $arrival < [lindex $earliest 3]} { set earliest [list 0 $size $delay_master $arrival $slew] }
            # A clock later than the target eats into the read path at 133 MHz
            if {$arrival > $target + $macro_clock_late} continue
            set miss [expr {abs($arrival - $target)}]
            if {![llength $best] || $miss < [lindex $best 0] - 0.005} { set best [list $miss $size $delay_master $arrival $slew] }
        }
        if {$delay ne ""} { remove_delay $buffer $delay }
    }
    if {![llength $earliest]} { error "$name: no size of its clock buffer keeps the pins' transition under $macro_clock_max_slew ns" }
    if {![llength $best]} { set best $earliest }
    lassign $best miss size delay_master arrival slew
    set_master $buffer $size
    if {$delay_master ne ""} { set_dont_touch [get_cells [[add_delay $buffer $delay_master] getName]] }
    set_dont_touch [get_cells [$buffer getName]]
    puts $sram_report [format "%-50s %7.3f %7.3f %7.3f %6.3f %7.3f  %-14s %-22s" $name [expr {$target + $macro_clock_eco_lead}] \
        $target $first_arrival $first_slew [late_arrival [lindex $pins 0]] "$first_size>$size" [expr {$delay_master eq "" ? "none" : $delay_master}]]
}
close $sram_report

repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $eco_hold_margin
detailed_placement

# Wires of every net on a changed cell are rebuilt
set touched {}
set changed 0
dict for {name state} [cell_states] {
    if {[dict exists $before $name] && [dict get $before $name] eq $state} continue
    incr changed
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
}
dict for {name state} $before {
    if {[$block findInst $name] eq "NULL"} { incr changed }
}
if {$changed == 0} {
    puts "eco: nothing to fix, the routed block goes on unchanged"
} else {
    puts "eco: $changed cells new, removed, resized or moved, [dict size $touched] nets to route again"
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
}
global_route -end_incremental
if {$changed > 0} {
    detailed_route -output_drc $report_dir/eco.drc.rpt
}
check_placement -verbose

run_hook eco
save_stage eco
write_def $build_dir/eco.def
write_verilog $build_dir/eco.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/eco.spef
read_spef $build_dir/eco.spef
report_stage eco
report_hold eco
