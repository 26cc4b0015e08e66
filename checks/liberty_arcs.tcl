# Own port timing of the routed block at one corner, as its timing model defines the arcs
source flow/settings.tcl

# CLK_PERIOD_NS is the core period of the model under check, which the functional constraints read
foreach name {LIBERTY_CORNER LIBERTY_DEF LIBERTY_SPEF LIBERTY_SDC LIBERTY_INPUTS LIBERTY_OUTPUTS LIBERTY_TABLE CLK_PERIOD_NS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { puts "FAIL $name is not set"; exit 1 }
}
set corner $::env(LIBERTY_CORNER)
if {![dict exists $cell_libs $corner]} { puts "FAIL no corner $corner in the settings"; exit 1 }
set libs [concat [dict get $cell_libs $corner] [dict get $macro_libs $corner]]
foreach file [concat $::env(LIBERTY_DEF) $::env(LIBERTY_SPEF) $::env(LIBERTY_SDC) $tech_lef $cell_lef $macro_lefs $libs] {
    if {![file isfile $file]} { puts "FAIL $corner: no file at $file"; exit 1 }
}

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
foreach lib $libs { read_liberty $lib }
read_def $::env(LIBERTY_DEF)

# A warning while the parasitics or constraints are read means they belong to another layout.
# The report is taken with the redirect itself, because sta::with_output_to_variable hides errors.
proc read_cleanly {command} {
    sta::redirect_string_begin
    set failed [catch { uplevel #0 $command } message]
    set report [sta::redirect_string_end]
    set problems [lsearch -all -inline -regexp [split $report \n] {WARNING|ERROR}]
    if {$failed} { lappend problems "[lindex $command 0] stopped: $message" }
    if {[llength $problems]} {
        puts "FAIL $::corner: [llength $problems] problems reading [lindex $command end]"
        foreach line [lrange $problems 0 9] { puts "    $line" }
        exit 1
    }
}
read_cleanly [list read_spef $::env(LIBERTY_SPEF)]

# Constraints as the model's session reads them
# The timing model is written without set_driving_cell, with the tree built and scan_en left
# free, so ports and the clock pin have zero slew here too.
set source [open $::env(LIBERTY_SDC)]
set lines [lsearch -all -inline -not -regexp [split [read $source] \n] {^\s*set_driving_cell}]
close $source
set model_sdc [file rootname $::env(LIBERTY_TABLE)].sdc
set copy [open $model_sdc w]
puts $copy [join $lines \n]
close $copy
set ::clock_tree_built 1
read_cleanly [list read_sdc $model_sdc]
set period [get_property [get_clocks clk] period]
if {abs($period - $::env(CLK_PERIOD_NS)) > 1e-4} {
    puts "FAIL $corner: clk period [format %g $period] ns in $::env(LIBERTY_SDC), expected $::env(CLK_PERIOD_NS) ns"
    exit 1
}
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
suppress_message STA 1010

set table [open $::env(LIBERTY_TABLE) w]
puts $table "# port arc transition clock nanoseconds, at $corner with clk at $::env(CLK_PERIOD_NS) ns, from $::env(LIBERTY_DEF)"
proc ns {seconds} { sta::time_sta_ui $seconds }
set missing 0

# Setup and hold at the inputs
# The model takes the port's arrival away and counts from the clock pin, so the delay runs from
# the port to the register, less the capture clock's latency, plus the register's own check.
# The worst of every register that the port reaches is kept, as in the model.
foreach name $::env(LIBERTY_INPUTS) {
    set port [get_ports -quiet $name]
    if {![llength $port]} { puts "FAIL $corner: no port $name"; incr missing; continue }
    foreach transition {rise fall} {
        foreach {arc side} {setup max hold min} {
            set worst {}
            foreach end [find_timing_paths -${transition}_from $port -path_delay $side \
                    -group_path_count 1000 -endpoint_path_count 1] {
                if {![$end is_check]} continue
                set path [$end path]
                set delay [expr {[ns [$end data_arrival_time]] - [ns [[$path start_path] arrival]]}]
                set latency [ns [$end target_clk_delay]]
                set margin [ns [$end margin]]
                set value [expr {$arc eq "setup" ? $delay - $latency + $margin : $latency - $delay + $margin}]
                set clock [get_name [$end target_clk]]
                if {![dict exists $worst $clock] || $value > [dict get $worst $clock]} { dict set worst $clock $value }
            }
            if {![dict size $worst]} {
                puts "FAIL $corner: no $arc check from $name ($transition)"
                incr missing
            }
            dict for {clock value} $worst { puts $table [format "%s %s %s %s %.5f" $name $arc $transition $clock $value] }
        }
    }
}

# Clock to output
# The model leaves the derates to the level that reads it, so the arrivals are taken without them.
unset_timing_derate
foreach name $::env(LIBERTY_OUTPUTS) {
    set port [get_ports -quiet $name]
    if {![llength $port]} { puts "FAIL $corner: no port $name"; incr missing; continue }
    set load [sta::capacitance_sta_ui [sta::port_ext_pin_cap $port max]]
    foreach transition {rise fall} {
        foreach {arc side} {clock_to_output_max max clock_to_output_min min} {
            set found {}
            foreach end [find_timing_paths -${transition}_to $port -path_delay $side \
                    -group_path_count 1000 -endpoint_path_count 1] {
                set clock [get_property $end startpoint_clock]
                if {$clock eq ""} continue
                set edge [ns [lindex [$clock waveform] 0]]
                set value [expr {[ns [$end data_arrival_time]] - $edge}]
                dict lappend found [get_name $clock] $value
            }
            if {![dict size $found]} {
                puts "FAIL $corner: no path to $name ($transition)"
                incr missing
            }
            dict for {clock values} $found {
                set value [expr {$side eq "max" ? [tcl::mathfunc::max {*}$values] : [tcl::mathfunc::min {*}$values]}]
                puts $table [format "%s %s %s %s %.5f %.5f" $name $arc $transition $clock $value $load]
            }
        }
    }
}
close $table

if {$missing} { exit 1 }
puts "$corner: port timing in $::env(LIBERTY_TABLE)"
