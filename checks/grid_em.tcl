# Supply grid currents of the final layout at one corner and activity
source [file join [file dirname [info script]] em_setup.tcl]

set block [ord::get_db_block]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]

# Grid analysis, fed at the chip's strap crossings at this corner's supply
foreach net {VDD VSS} {
    set source_file $build_dir/ir/$net.vsrc
    if {![file exists $source_file]} {
        puts "FAIL no feed points in $source_file"
        exit 1
    }
    set input [open $source_file]
    set output [open $out_dir/$net.vsrc w]
    foreach line [split [string trim [read $input]] \n] {
        lassign [split $line ,] x y size
        puts $output [format {%s, %s, %s, %.2f} [string trim $x] [string trim $y] [string trim $size] \
            [expr {$net eq "VDD" ? $volts : 0}]]
    }
    close $input
    close $output
    analyze_power_grid -net $net -vsrc $out_dir/$net.vsrc -voltage_file $out_dir/$net.voltage.csv \
        -enable_em -em_outfile $out_dir/$net.current.csv
}

# Power of each cell, for the rails
set output [open $out_dir/cells.csv w]
puts $output "cell,master,power_w"
set scene [sta::cmd_corner]
foreach inst [$block getInsts] {
    set power [lindex [sta::instance_power [sta::find_instance [$inst getName]] $scene] 3]
    puts $output "[$inst getName],[[$inst getMaster] getName],$power"
}
close $output

# Grid shapes: wires with their boxes, via arrays with their cut counts
set output [open $out_dir/shapes.csv w]
puts $output "net,kind,layer,top_layer,x_low,y_low,x_high,y_high,cuts"
proc microns {value} {
    return [format %.4f [expr {$value / $::dbu}]]
}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach shape [$swire getWires] {
            set box [list [microns [$shape xMin]] [microns [$shape yMin]] [microns [$shape xMax]] [microns [$shape yMax]]]
            if {[$shape isVia]} {
                set via [$shape getBlockVia]
                if {$via eq "NULL"} { set via [$shape getTechVia] }
                set cuts 0
                foreach cut [$via getBoxes] {
                    if {[[$cut getTechLayer] getType] eq "CUT"} { incr cuts }
                }
                puts $output [join [list $net via [[$via getBottomLayer] getName] [[$via getTopLayer] getName] {*}$box $cuts] ,]
            } else {
                puts $output [join [list $net wire [[$shape getTechLayer] getName] "" {*}$box 0] ,]
            }
        }
    }
}

# SRAM supply pins, which the grid meets on Metal4
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set transform [$inst getTransform]
    foreach mterm [$master getMTerms] {
        set type [$mterm getSigType]
        if {$type ne "POWER" && $type ne "GROUND"} continue
        set net [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        foreach mpin [$mterm getMPins] {
            foreach geometry [$mpin getGeometry] {
                if {[$geometry getTechLayer] eq "NULL" || [[$geometry getTechLayer] getType] ne "ROUTING"} continue
                set rect [$geometry getBox]
                $transform apply $rect
                puts $output [join [list $net pin [[$geometry getTechLayer] getName] [$inst getName] \
                    [microns [$rect xMin]] [microns [$rect yMin]] [microns [$rect xMax]] [microns [$rect yMax]] 0] ,]
            }
        }
    }
}
close $output

set die [$block getDieArea]
set output [open $out_dir/die.csv w]
puts $output "x_low,y_low,x_high,y_high"
puts $output [join [list [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]] ,]
close $output
puts "grid currents written to $out_dir"
