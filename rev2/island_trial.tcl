# Trial placement for the island plan: functional flops, rows and supply straps
source [file join [file dirname [info script]] ../flow/common.tcl]
source [file join [file dirname [info script]] islands_common.tcl]

open_stage pdn
place_release_pins [file join [file dirname [info script]] pins.tsv]
load_libraries slow
read_constraints
set_routing_layers -signal $signal_layers
set block [ord::get_db_block]

buffer_ports
global_placement -timing_driven -density $place_density
write_flops $report_dir/islands_trial_flops.tsv

# Rows
set file [open $report_dir/islands_rows.tsv w]
puts $file "name\tx\ty\tsites\tsite_width\theight\torient"
foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    set site [$row getSite]
    puts $file [join [list [$row getName] [microns $x] [microns $y] [$row getSiteCount] \
        [microns [$site getWidth]] [microns [$site getHeight]] [$row getOrient]] \t]
}
close $file

# Straps whose via stacks reach the rails
set file [open $report_dir/islands_straps.tsv w]
puts $file "net\tlayer\tx1\ty1\tx2\ty2"
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} continue
            set layer [[$sbox getTechLayer] getName]
            if {$layer ni {Metal5 TopMetal1}} continue
            puts $file [join [list [$net getName] $layer [microns [$sbox xMin]] [microns [$sbox yMin]] \
                [microns [$sbox xMax]] [microns [$sbox yMax]]] \t]
        }
    }
}
close $file

set core [$block getCoreArea]
set file [open $report_dir/islands_core.tsv w]
puts $file "x1\ty1\tx2\ty2"
puts $file [join [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]] \t]
close $file
