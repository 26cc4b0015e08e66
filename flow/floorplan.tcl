# Floorplan: outline, macros, keep-outs, tracks and pins
source [file join [file dirname [info script]] common.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
load_libraries slow
read_verilog $build_dir/synth/$design.v
link_design $design
read_constraints

# Synthesis buffers
# Synthesis leaves its buffer trees to the placer, which builds them again after placement.
remove_buffers

# Outline from the synthesized area
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc area_of {master} {
    expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}
}

set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [area_of $master]}]
        continue
    }
    set cell_area [expr {$cell_area + [area_of $master]}]
    if {[dict exists $scan_twins [$master getName]]} {
        set twin [[ord::get_db] findMaster [dict get $scan_twins [$master getName]]]
        set scan_area [expr {$scan_area + [area_of $twin] - [area_of $master]}]
    }
}

# The die is exactly 3:2, with its width on the site grid and the core a whole number of rows.
# Only every sixteenth row count gives such a die, so of those we take the one whose
# utilization, hold buffer room included, lies nearest the starting figure.
set needed_area [expr {$cell_area + $scan_area + $hold_buffer_area + $macro_area}]
set best {}
set rows [expr {int(sqrt($needed_area / $utilization / $aspect) / $row_height) - 40}]
for {set count 0} {$count < 160} {incr count; incr rows} {
    set die_height [expr {2 * $core_margin_y + $rows * $row_height}]
    set die_width [expr {$aspect * $die_height}]
    set sites [expr {($die_width - 2 * $core_margin_x) / $site_width}]
    if {abs($sites - round($sites)) > 1e-6} continue
    set used [expr {$needed_area / (($die_width - 2 * $core_margin_x) * $rows * $row_height)}]
    if {$best eq {} || abs($used - $utilization) < [lindex $best 0]} {
        set best [list [expr {abs($used - $utilization)}] $rows [expr {round($sites)}]]
    }
}
if {$best eq {}} { error "no 3:2 die fits the site and row grid near [expr {100 * $utilization}] % utilization" }
lassign $best - rows sites
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]

# Macro masters
set bank_master [[ord::get_db] findMaster RM_IHPSG13_2P_512x32_c2_bm_bist]
set ram_master [[ord::get_db] findMaster RM_IHPSG13_1P_512x64_c2_bm_bist]
set bank_width [expr {double([$bank_master getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]
set ram_width [expr {double([$ram_master getWidth]) / $dbu}]
set ram_height [expr {double([$ram_master getHeight]) / $dbu}]

set north_width [expr {2 * $bank_width + $ram_width + 2 * $macro_gap}]
if {$core_width < $north_width} {
    error [format "core width %.2f um is below the %.2f um that the north macro row needs" $core_width $north_width]
}

set x0 $core_margin_x
set y0 $core_margin_y
set x1 [expr {$x0 + $core_width}]
set y1 [expr {$y0 + $core_height}]
set die_width [expr {$x1 + $core_margin_x}]
set die_height [expr {$y1 + $core_margin_y}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $x0 $y0 $x1 $y1] -site $site

set summary [open $report_dir/floorplan.txt w]
puts $summary [format "cells         %10.0f um2" $cell_area]
puts $summary [format "scan growth   %10.0f um2" $scan_area]
puts $summary [format "hold buffers  %10.0f um2" $hold_buffer_area]
puts $summary [format "macros        %10.0f um2" $macro_area]
puts $summary [format "core          %10.2f x %.2f um, %.0f um2" $core_width $core_height [expr {$core_width * $core_height}]]
puts $summary [format "die           %10.2f x %.2f um" $die_width $die_height]
puts $summary [format "utilization   %10.1f %%" [expr {100 * ($cell_area + $scan_area + $macro_area) / ($core_width * $core_height)}]]

# Tracks
foreach layer $track_layers {
    make_tracks $layer -x_offset 0 -x_pitch $track_x_pitch -y_offset 0 -y_pitch $track_y_pitch
}
make_tracks TopMetal1
set_routing_layers -signal $signal_layers

# Macros by name
set macros {}
set placed_count 0
dict for {group spec} $macro_groups {
    set names {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match [dict get $spec pattern] [$inst getName]]} {
            lappend names [$inst getName]
        }
    }
    if {[llength $names] != [dict get $spec count]} {
        error "macro group $group ([dict get $spec pattern]) matches [llength $names] instances, expected [dict get $spec count]: $names"
    }
    dict set macros $group [lsort -dictionary $names]
    incr placed_count [llength $names]
    puts $summary "$group: [join [dict get $macros $group] {, }]"
}
set all_macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend all_macros [$inst getName] }
}
if {$placed_count != [llength $all_macros]} {
    error "the macro groups cover $placed_count of [llength $all_macros] macros: $all_macros"
}

proc place_at {name x y orient} {
    set inst [[ord::get_db_block] findInst $name]
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus FIRM
    puts $::summary [format "%-6s %8.2f %8.2f  %s" $orient $x $y $name]
}

# North row N1, flush with the north edge, pins facing south into the channel
lassign [dict get $macros bank] bank0 bank1 bank2 bank3
set gap_x [expr {$x0 + $bank_width}]
place_at $bank0 $x0 [expr {$y1 - $bank_height}] R0
place_at $bank1 [expr {$gap_x + $macro_gap}] [expr {$y1 - $bank_height}] R0
place_at [dict get $macros stats] [expr {$x1 - $ram_width}] [expr {$y1 - $ram_height}] R0

# North row N2, mirrored so that its pins face north into the channel
set n2_top [expr {$y1 - $bank_height - $north_channel}]
place_at $bank2 $x0 [expr {$n2_top - $bank_height}] MX
place_at $bank3 [expr {$gap_x + $macro_gap}] [expr {$n2_top - $bank_height}] MX
place_at [dict get $macros weight] [expr {$x1 - $ram_width}] [expr {$n2_top - $ram_height}] MX

# Pixel delay block, south-east: S1 flush with the south edge facing north, S2 above facing south
lassign [dict get $macros delay] delay0 delay1 delay2 delay3
set delay_x [expr {$x1 - 2 * $ram_width - $delay_column_gap}]
set s2_y [expr {$y0 + $ram_height + $delay_channel}]
place_at $delay0 $delay_x $y0 MX
place_at $delay1 [expr {$x1 - $ram_width}] $y0 MX
place_at $delay2 $delay_x $s2_y R0
place_at $delay3 [expr {$x1 - $ram_width}] $s2_y R0

# The band between N2 and S2 holds the warp and blend logic and the paths between the rows
set middle_band [expr {$n2_top - $bank_height - ($s2_y + $ram_height)}]
puts $summary [format "north row     %10.2f of %.2f um" $north_width $core_width]
puts $summary [format "middle band   %10.2f um" $middle_band]
if {$middle_band < $north_channel} {
    error [format "the middle band of %.2f um is narrower than the %.2f um north channel" $middle_band $north_channel]
}
close $summary

# Keep-outs
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pins
proc port_names {args} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach pattern $args {
            if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName]; break }
        }
    }
    return $names
}

set south_west_top [expr {$s2_y + $ram_height}]
set n2_bottom [expr {$n2_top - $bank_height}]
set_io_pin_constraint -pin_names [port_names fetch_*] \
    -region top:[expr {$gap_x + 10}]-[expr {$gap_x + $macro_gap - 10}]
set_io_pin_constraint -pin_names [port_names h*] -region left:[expr {$y0 + 60}]-[expr {$south_west_top - 20}]
set_io_pin_constraint -pin_names [port_names sv_*] -region left:[expr {$south_west_top + 20}]-[expr {$n2_bottom - 20}]
set_io_pin_constraint -pin_names [port_names out_*] -region right:[expr {$south_west_top + 20}]-[expr {$n2_bottom - 20}]
set_io_pin_constraint -pin_names [port_names scan_* test_mode] -region bottom:[expr {$x0 + 60}]-[expr {$delay_x - 40}]
set_io_pin_constraint -pin_names {clk rst_n} -region bottom:10-45
place_pins -hor_layers $horizontal_pin_layer -ver_layers $vertical_pin_layer -corner_avoidance 5

run_hook floorplan
save_stage floorplan
