# Scan chains, stitched by location after global placement
source [file join [file dirname [info script]] common.tcl]

open_stage global_place
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set scan_masters [dict values $scan_twins]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} { return $iterm }
    }
    return ""
}

# The clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver [driver_of $net]
        if {$driver eq ""} break
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} { set input [$inst findITerm A] }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return ""
}

proc center_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# Scan flops by clock
# A synchronizer's two stages travel as one unit, so that the first stage feeds only the second
# and no chain ends on a first stage.
set followers {}
set units {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} continue
    set name [$inst getName]
    if {[string match $sync_first_stage [string map {\\ {}} $name]]} {
        set loads {}
        foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
            if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "D"} { lappend loads [$iterm getInst] }
        }
        if {[llength $loads] != 1 || [[[lindex $loads 0] getMaster] getName] ni $scan_masters} {
            error "synchronizer first stage $name feeds [llength $loads] flops"
        }
        set unit [list $inst [lindex $loads 0]]
        dict set followers [[lindex $loads 0] getName] 1
    } else {
        set unit [list $inst]
    }
    set clock [clock_port [$inst findITerm CLK]]
    dict lappend units $clock $unit
}
dict for {clock members} $units {
    set kept {}
    foreach unit $members {
        if {[llength $unit] == 2 || ![dict exists $followers [[lindex $unit 0] getName]]} { lappend kept $unit }
    }
    dict set units $clock $kept
}

set chain_clocks [lsort -unique [dict values $scan_chains]]
foreach clock [dict keys $units] {
    if {$clock ni $chain_clocks} { error "[llength [dict get $units $clock]] scan flops are clocked from '$clock', which has no chain" }
}

# Chains by location
# Each clock's units are cut by x into as many strips as it has chains. Within a strip the chain
# runs in bands of scan_band_height, left to right and back.
proc serpentine {members} {
    set keyed {}
    foreach unit $members {
        lassign [center_of [lindex $unit 0]] x y
        set band [expr {int($y / $::scan_band_height)}]
        lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $unit]
    }
    lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $entry 2 }
}

set chains {}
foreach clock $chain_clocks {
    set indices {}
    dict for {index chain_clock} $scan_chains {
        if {$chain_clock eq $clock} { lappend indices $index }
    }
    set members [lsort -real -index 0 [lmap unit [dict get $units $clock] { list [lindex [center_of [lindex $unit 0]] 0] $unit }]]
    set total [llength $members]
    set count [llength $indices]
    for {set part 0} {$part < $count} {incr part} {
        set first [expr {$part * $total / $count}]
        set last [expr {($part + 1) * $total / $count - 1}]
        set strip [lmap entry [lrange $members $first $last] { lindex $entry 1 }]
        dict set chains [lindex $indices $part] [concat {*}[serpentine $strip]]
    }
}

# Port buffers for the chain ends
set buffer_master [$db findMaster $scan_port_buffer]

proc add_buffer {name x y} {
    set inst [odb::dbInst_create $::block $::buffer_master $name]
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus PLACED
    return $inst
}

proc port_place {bterm} {
    set box [$bterm getBBox]
    list [expr {[$box xMin] / double($::dbu)}] [expr {[$box yMin] / double($::dbu)}]
}

# The net that a chain's first flop reads, behind a buffer at the scan input
proc chain_input {index} {
    set bterm [$::block findBTerm "scan_in\[$index\]"]
    set net [$bterm getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} { lappend loads $iterm }
    }
    if {[llength $loads] == 1 && [[[lindex $loads 0] getMTerm] getName] eq "A"} {
        return [[[[lindex $loads 0] getInst] findITerm X] getNet]
    }
    if {[llength $loads]} { error "scan_in\[$index\] already has [llength $loads] loads" }
    set inside [odb::dbNet_create $::block "scan_in_buffered_$index"]
    set buffer [add_buffer "scan_in_buffer_$index" {*}[port_place $bterm]]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $inside
    return $inside
}

# The chain's last flop drives the scan output through a buffer, in place of the tie cell
proc chain_output {index net} {
    set bterm [$::block findBTerm "scan_out\[$index\]"]
    set old [$bterm getNet]
    $bterm disconnect
    if {$old ne "NULL" && ![llength [$old getBTerms]]} {
        set driver [driver_of $old]
        if {$driver ne "" && [llength [$old getITerms]] == 1} { odb::dbInst_destroy [$driver getInst] }
        if {![llength [$old getITerms]]} { odb::dbNet_destroy $old }
    }
    set outside [odb::dbNet_create $::block "scan_out_buffered_$index"]
    $bterm connect $outside
    set buffer [add_buffer "scan_out_buffer_$index" {*}[port_place $bterm]]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $outside
}

proc output_net {inst} {
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "scan_q_[incr ::new_nets]"]
        $q connect $net
    }
    return $net
}

# Stitching
set new_nets 0
set report [open $report_dir/scan_chains.txt w]
puts $report [format "%-5s %-5s %6s %9s  %s" chain clock flops length last]
dict for {index members} $chains {
    set previous [chain_input $index]
    set length 0.0
    set last_place {}
    foreach inst $members {
        [$inst findITerm SCD] connect $previous
        set previous [output_net $inst]
        set place [center_of $inst]
        if {[llength $last_place]} {
            set length [expr {$length + abs([lindex $place 0] - [lindex $last_place 0]) + abs([lindex $place 1] - [lindex $last_place 1])}]
        }
        set last_place $place
    }
    set tail [lindex $members end]
    if {[string match $sync_first_stage [string map {\\ {}} [$tail getName]]]} { error "chain $index ends on synchronizer stage [$tail getName]" }
    chain_output $index $previous
    puts $report [format "%-5s %-5s %6d %9.0f  %s" $index [dict get $scan_chains $index] [llength $members] $length [$tail getName]]
}
close $report

global_connect

run_hook scan_stitch
save_stage scan_stitch
