# Clock nets of the final layout: driver, capacitance, slew, and the narrowest wire and via array
source [file join [file dirname [info script]] em_setup.tcl]

set block [ord::get_db_block]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set scene [sta::cmd_corner]
set clock_gates {sg13g2_slgcp_1 sg13g2_lgcp_1}

# Repeaters have one signal input and one output
proc repeater_output {inst} {
    set inputs {}
    set outputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isSpecial] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        if {[$iterm getIoType] eq "INPUT"} { lappend inputs $iterm }
        if {[$iterm getIoType] eq "OUTPUT"} { lappend outputs $iterm }
    }
    if {[llength $inputs] == 1 && [llength $outputs] == 1} { return [lindex $outputs 0] }
    return ""
}

# Walk each clock from its port through repeaters and clock gates. A net is part of the drawn
# trunk if it has the trunk's wiring rule, and gated if a clock gate lies between it and the port.
set clock_nets {}
set kinds {}
foreach clock {clk hclk} {
    set queue [list [list [[$block findBTerm $clock] getNet] tree]]
    while {[llength $queue]} {
        lassign [lindex $queue 0] net kind
        set queue [lrange $queue 1 end]
        if {[dict exists $clock_nets [$net getName]]} continue
        dict set clock_nets [$net getName] $clock
        set rule [$net getNonDefaultRule]
        dict set kinds [$net getName] [expr {$rule ne "NULL" && [$rule getName] eq "clock_trunk" ? "trunk" : $kind}]
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {$master in $clock_gates} {
                if {[[$iterm getMTerm] getName] eq "CLK"} {
                    lappend queue [list [[$inst findITerm GCLK] getNet] gated]
                }
                continue
            }
            if {[[$inst getMaster] isBlock] || [[$inst getMaster] isSequential]} continue
            set output [repeater_output $inst]
            if {$output ne "" && [$output getNet] ne "NULL"} { lappend queue [list [$output getNet] $kind] }
        }
    }
}
if {[lsearch [dict values $kinds] trunk] < 0} {
    puts "FAIL no clock net has the trunk's wiring rule"
    exit 1
}
puts "clock nets: [dict size $clock_nets]"

set output [open $out_dir/clock_nets.csv w]
puts $output "net,clock,kind,period_ns,driver,driver_cell,loads,capacitance_f,slew_ns,wires,vias"
dict for {name clock} $clock_nets {
    set net [$block findNet $name]

    # Driver
    set driver ""
    set cell ""
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { set driver [$bterm getName]; set cell port }
    }
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            set driver [$iterm getName]
            set cell [[[$iterm getInst] getMaster] getName]
        } else {
            incr loads
        }
    }
    if {$driver eq ""} {
        puts "FAIL clock net $name has no driver"
        exit 1
    }
    set pin [expr {$cell eq "port" ? [get_ports $driver] : [get_pins $driver]}]
    set slew [get_property $pin slew_max]
    set capacitance [[get_nets $name] capacitance $scene max]

    # Narrowest wire on each layer and fewest cuts on each via layer
    set wires [dict create]
    set vias [dict create]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        puts "FAIL clock net $name is not routed"
        exit 1
    }
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            set cuts 0
            set cut_layer ""
            foreach box [$via getBoxes] {
                if {[[$box getTechLayer] getType] eq "CUT"} {
                    incr cuts
                    set cut_layer [[$box getTechLayer] getName]
                }
            }
            if {![dict exists $vias $cut_layer] || $cuts < [dict get $vias $cut_layer]} { dict set vias $cut_layer $cuts }
        } else {
            set layer [[$shape getTechLayer] getName]
            set width [expr {min([$shape getDX], [$shape getDY]) / $dbu}]
            if {![dict exists $wires $layer] || $width < [dict get $wires $layer]} { dict set wires $layer $width }
        }
    }
    set wire_list {}
    dict for {layer width} $wires { lappend wire_list "$layer:[format %.3f $width]" }
    set via_list {}
    dict for {layer cuts} $vias { lappend via_list "$layer:$cuts" }
    puts $output [join [list $name $clock [dict get $kinds $name] [get_property [get_clocks $clock] period] $driver $cell $loads $capacitance $slew [join $wire_list " "] [join $via_list " "]] ,]
}
close $output
