# Workload activity from a SAIF on the final layout: annotation, toggle rates and power at typ
source flow/common.tcl

proc setting {name default} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

set saif [setting ACTIVITY_SAIF build/em/activity/120mhz/workload.saif]
set scope [setting ACTIVITY_SCOPE activity_tb/u_tb/dut]
set spef [setting ACTIVITY_SPEF build/handoff/fusion_blender.spef]
set power_report [setting ACTIVITY_POWER_REPORT build/em/activity/120mhz/workload.power.txt]

# The workload file annotated every register output and every net. One percent is left for nets
# that another netlist or simulator build may drop as constant. A wrong scope, or one lost class
# of names such as the flops' escaped ones (92% of the register outputs), falls far below it.
set min_register_share 0.99
set min_net_share 0.99

set failures {}
proc fail {message} {
    puts "FAIL $message"
    lappend ::failures $message
}

foreach file [list $saif $spef] {
    if {![file exists $file]} {
        puts "FAIL no file at $file"
        exit 1
    }
}

open_stage fill
load_libraries typ
read_tree_constraints
read_spef $spef

if {[catch {read_saif -scope $scope $saif} message]} {
    puts "FAIL the SAIF does not read: $message"
    exit 1
}

# Pins by source of activity
sta::with_output_to_variable annotation { report_activity_annotation }
puts $annotation
set pin_counts {}
foreach line [split [string trim $annotation] "\n"] {
    if {[regexp {^Annotated \d+ pin activities\.$} $line]} { continue }
    if {![regexp {^(\S+)\s+(\d+)$} $line -> origin count]} {
        puts "FAIL unparsed line of the annotation report: $line"
        exit 1
    }
    dict set pin_counts $origin $count
}
if {![dict exists $pin_counts unannotated]} {
    puts "FAIL the annotation report has no count of unannotated pins"
    exit 1
}
set saif_pins [expr {[dict exists $pin_counts saif] ? [dict get $pin_counts saif] : 0}]
set all_pins 0
dict for {origin count} $pin_counts { incr all_pins $count }
puts [format "pins from the SAIF: %d of %d (%.2f%%)" $saif_pins $all_pins [expr {100.0 * $saif_pins / $all_pins}]]

# Register outputs
set register_pins [all_registers -output_pins]
set register_hits 0
foreach pin $register_pins {
    if {[lindex [get_property $pin activity] 2] eq "saif"} { incr register_hits }
}
set register_share [expr {double($register_hits) / [llength $register_pins]}]
puts [format "register outputs from the SAIF: %d of %d (%.2f%%)" $register_hits [llength $register_pins] \
    [expr {100.0 * $register_share}]]
if {$register_share < $min_register_share} {
    fail [format "only %.2f%% of the register outputs are annotated, the bar is %.0f%%" \
        [expr {100.0 * $register_share}] [expr {100.0 * $min_register_share}]]
}

# Clock tree nets by clock
set clock_of {}
foreach net [sta::find_all_clk_nets] {
    set name [$net getName]
    set driver [get_pins -quiet -of_objects [get_nets $name] -filter "direction==output"]
    set key [string map {\\ ""} $name]
    if {$driver eq ""} {
        dict set clock_of $key $name
    } else {
        dict set clock_of $key [get_property [lindex [get_property $driver clocks] 0] name]
    }
}

# Toggle counts of the design's own nets, straight from the file. The power engine gives the
# ungated clock tree the activity of its clock in place of the file's, and these counts show what
# the tree did and whether the engine read the data nets as written.
set units {s 1.0 ms 1e-3 us 1e-6 ns 1e-9 ps 1e-12 fs 1e-15}
set time_unit ""
set duration ""
set stack {}
set file_toggles {}
set channel [open $saif]
while {[gets $channel line] >= 0} {
    set line [string trim $line]
    if {[regexp {^\(TIMESCALE\s*(\d+)\s*([munpf]?s)\)$} $line -> number unit]} {
        set time_unit [expr {$number * [dict get $units $unit]}]
    } elseif {[regexp {^\(DURATION\s+(\d+)\)$} $line -> value]} {
        set duration $value
    } elseif {[regexp {^\(INSTANCE\s+(\S+)$} $line -> name]} {
        lappend stack $name
    } elseif {$line eq "(NET" || $line eq "(SAIFILE"} {
        lappend stack $line
    } elseif {$line eq ")"} {
        set stack [lrange $stack 0 end-1]
    } elseif {[lindex $stack end] eq "(NET" && [join [lrange $stack 1 end-1] /] eq $scope
              && [regexp {^\((\S+) .*\(TC (\d+)\)\)$} $line -> name toggles]} {
        dict set file_toggles [string map {\\ ""} $name] $toggles
    }
}
close $channel
if {$time_unit eq "" || $duration eq ""} {
    puts "FAIL no time scale or duration in $saif"
    exit 1
}
set clk_period [get_property [get_clocks clk] period]
set periods [expr {$duration * $time_unit / ($clk_period * 1e-9)}]
puts [format "file: %d nets under %s, %.4f ms, %.0f clk periods" [dict size $file_toggles] $scope \
    [expr {$duration * $time_unit * 1e3}] $periods]

# Nets by the activity of their driver, a cell output or an input port
set net_count 0
set from_file 0
set from_clocks 0
set missed {}
set undriven {}
set absent {}
set disagree {}
set sums {}
foreach group {data "clk tree" "hclk tree"} {
    foreach item {count file engine} { dict set sums "$group $item" 0 }
}
foreach net [get_nets *] {
    set name [get_full_name $net]
    set key [string map {\\ ""} $name]
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {$driver eq ""} {
        set driver [get_ports -quiet $name -filter "direction==input"]
    }
    if {[llength $driver] != 1} {
        lappend undriven $name
        continue
    }
    incr net_count
    if {![dict exists $file_toggles $key]} {
        lappend absent $name
        continue
    }
    set file_rate [expr {[dict get $file_toggles $key] / $periods}]
    lassign [get_property $driver activity] density duty origin
    set rate [expr {$density * $clk_period * 1e-9}]
    set group [expr {[dict exists $clock_of $key] ? "[dict get $clock_of $key] tree" : "data"}]
    if {$origin eq "saif"} {
        incr from_file
    } elseif {$origin eq "clock" && $group ne "data"} {
        incr from_clocks
    } else {
        lappend missed "$name ($origin)"
        continue
    }
    if {abs($rate - $file_rate) > 1e-6 + 1e-4 * $file_rate} { lappend disagree $name }
    dict incr sums "$group count"
    dict set sums "$group file" [expr {[dict get $sums "$group file"] + $file_rate}]
    dict set sums "$group engine" [expr {[dict get $sums "$group engine"] + $rate}]
}
set net_share [expr {double($from_file + $from_clocks) / $net_count}]
puts [format "nets annotated: %d of %d (%.2f%%), %d from the SAIF and %d clock tree nets from the clocks" \
    [expr {$from_file + $from_clocks}] $net_count [expr {100.0 * $net_share}] $from_file $from_clocks]
puts "nets left out for want of one driver: [llength $undriven] ([lrange $undriven 0 9])"
foreach {list text} {absent "missing from the file" missed "without activity from the file"
        disagree "whose activity differs from the file's"} {
    if {[llength [set $list]]} {
        puts "nets $text: [llength [set $list]], first ten: [lrange [set $list] 0 9]"
    }
}
if {$net_share < $min_net_share} {
    fail [format "only %.2f%% of the nets are annotated, the bar is %.0f%%" \
        [expr {100.0 * $net_share}] [expr {100.0 * $min_net_share}]]
}
if {[llength $disagree]} {
    fail "[llength $disagree] nets have another activity than the file gives"
}

# Toggle rates, in transitions per clk period. The clk port toggles twice in each period, which
# proves the file's time scale.
set clk_rate [expr {[dict get $file_toggles clk] / $periods}]
puts [format "clk port in the file: %.4f transitions per clk period" $clk_rate]
if {abs($clk_rate - 2.0) > 0.01} {
    fail "the clk port does not toggle twice per period in the file"
}
puts [format "%-10s %6s %10s %10s" nets count file engine]
foreach group {data "clk tree" "hclk tree"} {
    set count [dict get $sums "$group count"]
    if {$count == 0} {
        fail "no annotated $group nets"
        continue
    }
    puts [format "%-10s %6d %10.4f %10.4f" $group $count [expr {[dict get $sums "$group file"] / $count}] \
        [expr {[dict get $sums "$group engine"] / $count}]]
}

# Power at typ with the workload activity
sta::with_output_to_variable power { report_power }
puts $power
set channel [open $power_report w]
puts $channel $power
close $channel
if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+\S+} $power]} {
    fail "no total line in the power report"
}

if {[llength $failures]} {
    puts "FAIL [llength $failures] problems with $saif"
    exit 1
}
puts "PASS activity of $saif annotated under $scope"
