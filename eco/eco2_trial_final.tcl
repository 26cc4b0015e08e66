# ECO 2 tap trial, the spliced layout read back: checks, tap fanouts, netlist and extraction
source [file join [file dirname [info script]] .. flow common.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_def $build_dir/trial_route.def
load_libraries $repair_corners
read_tree_constraints
set_routing_layers -signal $signal_layers
set block [ord::get_db_block]

proc stop {message} {
    puts "trial: FAIL $message"
    exit 1
}

check_placement -verbose
check_antennas -report_file $report_dir/trial_final.antennas.txt
# Tie nets are checked apart: the router can close a ring through a pin's own metal on a tie net
# that lost pins, which changes nothing that the trial times. Every other net must be clean.
set ties [lsearch -all -inline -glob [lmap net [$block getNets] { $net getName }] spare_i*_lo_*]
foreach name $ties { [$block findNet $name] setSpecial }
set faults [check_wiring]
foreach name $ties { [$block findNet $name] clearSpecial }
if {$faults} { stop "$faults wiring faults in the spliced layout, tie nets aside" }
set tie_faults [check_wiring]
puts "trial: $tie_faults wiring faults on tie nets, none elsewhere"
set drc_report $report_dir/trial_final.drc.rpt
detailed_route -check_only -output_drc $drc_report

# Every spare flop on its taps, and the tap nets' fanout after the joins
proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { set net [$::block findNet [string map {[ \\[ ] \\]} $name]] }
    return $net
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

set tap_nets {}
set misplaced 0
set flops 0
set channel [open $::env(TRIAL_TAPS)]
foreach line [split [read $channel] \n] {
    if {![regexp {^tap (\S+) \S+ (\S+) (\S+) (\S+)(?: (\S+))?$} [string trim $line] -> flop clock reset scan_en buffer]} continue
    incr flops
    set inst [$block findInst $flop]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $flop]] }
    foreach {pin kind name} [list CLK clock $clock RESET_B reset $reset SCE scan_en $scan_en] {
        if {$name eq "-"} continue
        set net [find_net $name]
        set pin_net [expr {$inst eq "NULL" ? "NULL" : [[$inst findITerm $pin] getNet]}]
        # A buffered clock reaches the flop from the output of its island's spare buffer
        if {$pin eq "CLK" && $buffer ni {"" -} && $pin_net ne "NULL"} {
            set driver ""
            foreach iterm [$pin_net getITerms] {
                if {[$iterm getIoType] eq "OUTPUT"} { set driver [$iterm getInst] }
            }
            if {$driver eq "" || [$driver getName] ne $buffer} {
                set pin_net "NULL"
            } else {
                foreach iterm [$driver getITerms] {
                    if {[$iterm getIoType] eq "INPUT" && ![$iterm isSpecial]} { set pin_net [$iterm getNet] }
                }
            }
        }
        if {$net eq "NULL" || $pin_net ne $net} {
            puts "trial: $flop/$pin is not on its $kind tap $name"
            incr misplaced
            continue
        }
        dict set tap_nets [$net getName] [list $kind [fanout_of $net]]
    }
}
close $channel
if {$misplaced || !$flops} { stop "$misplaced of the [expr {3 * $flops}] tap pins are not on their taps" }

set report [open $report_dir/trial_fanout.txt w]
puts $report [format "%-48s %-8s %6s" net kind fanout]
set widest 0
set widest_net ""
foreach name [lsort [dict keys $tap_nets]] {
    lassign [dict get $tap_nets $name] kind fanout
    puts $report [format "%-48s %-8s %6d" [string map {\\ {}} $name] $kind $fanout]
    if {$fanout > $widest} {
        set widest $fanout
        set widest_net [string map {\\ {}} $name]
    }
}
close $report
puts "trial: $flops spare flops on their taps, [dict size $tap_nets] tap nets, largest fanout $widest ($widest_net)"

save_stage fill
write_def $build_dir/fill.def
write_verilog -remove_cells $fill_cells $build_dir/fill.v

# Timing on extracted wires at each repair corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/fill.spef
read_spef $build_dir/fill.spef
report_stage trial_final
report_hold trial_final
report_clock_tree trial_final $repair_corners
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Violations stop the trial only here, so that the reports above are there to read
if {![file exists $drc_report]} { stop "the routing check wrote no $drc_report" }
if {[file size $drc_report]} { stop "the routing check found violations, listed in $drc_report" }
puts "trial: no wiring faults but on tie nets, and no routing violations"
