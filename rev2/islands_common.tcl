# Queries that the island stages share
source [file join [file dirname [info script]] settings.tcl]

set ::scan_masters [dict values $scan_twins]

proc microns {value} { expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])} }

proc net_driver {net} {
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
        set driver [net_driver $net]
        if {$driver eq ""} break
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} { set input [$inst findITerm A] }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return ""
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_spare {inst} { string match spare_* [$inst getName] }

# Functional flops with their clock and place, one a line
proc write_flops {path} {
    set file [open $path w]
    puts $file "name\tclock\tx\ty"
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ni $::scan_masters || [is_spare $inst]} continue
        set clock [clock_port [$inst findITerm CLK]]
        if {$clock eq ""} { error "[$inst getName] has a clock from no port" }
        puts $file [join [list [$inst getName] $clock {*}[inst_centre $inst]] \t]
    }
    close $file
}

proc is_buffer {inst} { string match sg13g2_buf_* [[$inst getMaster] getName] }

# The net above a pin's net, through buffers, that no buffer drives
proc buffered_root {net} {
    for {set depth 0} {$depth < 256} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq "" || ![is_buffer [$driver getInst]]} { return $net }
        set net [[[$driver getInst] findITerm A] getNet]
        if {$net eq "NULL"} { error "buffer [[$driver getInst] getName] has no input" }
    }
    error "buffer chain over 256 deep above [$net getName]"
}

# A domain's reset is the root above the RESET_B pins of most of its flops, other than a tie
proc domain_reset {clock} {
    set counts {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ni $::scan_masters || [is_spare $inst]} continue
        if {[clock_port [$inst findITerm CLK]] ne $clock} continue
        set net [[$inst findITerm RESET_B] getNet]
        if {$net eq "NULL"} continue
        set net [buffered_root $net]
        set driver [net_driver $net]
        if {$driver ne "" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
        dict incr counts [$net getName]
    }
    if {![dict size $counts]} { error "no reset net among the $clock flops" }
    set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
    puts "reset: $clock flops take the reset $best ([dict get $counts $best] of the domain's flops)"
    return [[ord::get_db_block] findNet $best]
}

# Signal pins where releases 1.1 to 1.4 have them. The floorplan places pins by the netlist, and
# release 2.0's netlist differs.
proc place_release_pins {path} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set scale [$block getDbUnitsPerMicron]
    set channel [open $path]
    set placed 0
    while {[gets $channel line] >= 0} {
        if {[string match "#*" $line] || [string match "name\t*" $line]} continue
        lassign [split $line \t] name layer_name x1 y1 x2 y2 status
        if {$status eq ""} { error "unreadable line in $path: $line" }
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} { error "$path lists $name, which the netlist lacks" }
        set layer [$tech findLayer $layer_name]
        if {$layer eq "NULL"} { error "$path names layer $layer_name" }
        foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer [expr {round($x1 * $scale)}] [expr {round($y1 * $scale)}] \
            [expr {round($x2 * $scale)}] [expr {round($y2 * $scale)}]
        $bpin setPlacementStatus $status
        incr placed
    }
    close $channel
    set signals 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} { incr signals }
    }
    if {$placed != $signals} { error "$path places $placed pins of $signals" }
    puts "pins: $placed signal pins placed from $path"
}
