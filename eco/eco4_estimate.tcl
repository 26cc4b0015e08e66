# ECO 4, the new paths timed before routing: the patch joined on release 2.0's placement, its wires
# estimated from the placement, at the slow corner, at the run's core clock period. The clear, the
# set, the crossing and the read data of bit 7 are reported one by one.
source [file join [file dirname [info script]] eco4_common.tcl]

read_db $build_dir/eco4_connect.odb
load_libraries slow
read_tree_constraints
set_wire_rc -signal -layer Metal3
set_wire_rc -clock -layer Metal4
estimate_parasitics -placement

proc pin_of {inst pin} {
    get_pins [string map {[ \\[ ] \\]} [[find_inst $inst] getName]]/$pin
}

# The spare flop whose D the patch joins to a net
proc flop_on {net} {
    foreach entry $::patch_connect {
        lassign $entry inst pin name
        if {$pin eq "D" && $name eq $net} { return $inst }
    }
    error "eco4: no spare flop takes $net"
}

lassign $patch_synchronizer first second
set held [flop_on eco4_held_d]
set file $report_dir/eco4_estimate_$::env(CLK_PERIOD_NS).txt
set channel [open $file w]
puts $channel "clk period $::env(CLK_PERIOD_NS) ns, slow corner, wires estimated from the placement"
close $channel
foreach {label arguments} [list \
    clear [list -to [pin_of $held D] -through [get_nets eco4_take_east]] \
    set [list -to [pin_of $held D] -through [get_nets eco4_not_held]] \
    crossing [list -to [pin_of $first D]] \
    bit_7 [list -to [get_pins -of_objects [get_nets eco4_hrdata_7_d] -filter "direction == input"]] \
    bit_0 [list -to [get_pins -of_objects [get_nets eco4_hrdata_0_d] -filter "direction == input"]] \
    output_held [list -to [pin_of [flop_on eco4_output_held_d] D]]] {
    set channel [open $file a]
    puts $channel "\n== $label"
    close $channel
    report_checks -path_delay max {*}$arguments -fields {slew cap fanout} -digits 3 >> $file
    report_checks -path_delay min {*}$arguments -digits 3 >> $file
}
puts "eco4: estimates in $file"
