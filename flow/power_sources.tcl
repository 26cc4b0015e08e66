# Supply feed points for the drop analysis, as a TOML table
# The chip feeds each TopMetal1 strap only where one of its own TopMetal2 straps of the same
# net crosses it. Those run east-west at chip_strap_pitch, VDD and VSS alternating.
source [file join [file dirname [info script]] common.tcl]

open_stage fill
set block [ord::get_db_block]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]

set points {}
foreach net {VDD VSS} {
    set first [expr {$chip_strap_offset + ($net eq "VSS" ? $chip_strap_pitch / 2 : 0)}]
    set straps {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia] || [[$shape getTechLayer] getName] ne "TopMetal1"} continue
            # Core straps only: the ring's sides are fed through the straps.
            if {[$shape getDY] < [$core dy] || [$shape xMin] < [$core xMin] || [$shape xMax] > [$core xMax]} continue
            lappend straps [list [expr {([$shape xMin] + [$shape xMax]) / 2.0 / $dbu}] \
                [expr {[$shape yMin] / $dbu}] [expr {[$shape yMax] / $dbu}]]
        }
    }
    if {![llength $straps]} { error "no TopMetal1 straps on $net" }
    set list {}
    set sources {}
    foreach strap [lsort -real -index 0 $straps] {
        lassign $strap x low high
        for {set y $first} {$y < $high} {set y [expr {$y + $chip_strap_pitch}]} {
            if {$y > $low} {
                lappend list [format {["TopMetal1", %.2f, %.2f]} $x $y]
                lappend sources [format {%.2f, %.2f, %.1f, %.2f} $x $y $strap_width [expr {$net eq "VDD" ? $supply_volts : 0}]]
            }
        }
    }
    dict set points $net $list

    # The same points for the drop estimate
    file mkdir $build_dir/ir
    set vsrc [open $build_dir/ir/$net.vsrc w]
    puts $vsrc [join $sources \n]
    close $vsrc
}

set out [open $build_dir/power_sources.toml w]
puts $out "# Sources written by flow/power_sources.tcl (make power-sources): chip TopMetal2 straps every $chip_strap_pitch um per net"
dict for {net list} $points {
    puts $out "sources.$net = \["
    foreach point $list { puts $out "    $point," }
    puts $out "\]"
}
close $out
puts "power sources: [llength [dict get $points VDD]] on VDD, [llength [dict get $points VSS]] on VSS"
