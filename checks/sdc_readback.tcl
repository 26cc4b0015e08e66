# A hand-off SDC read back on the hand-off netlist

set failures 0
proc verdict {name problems} {
    if {[llength $problems]} {
        puts "FAIL $name: [llength $problems]"
        foreach problem [lrange $problems 0 14] { puts "    $problem" }
        incr ::failures
    } else {
        puts "PASS $name"
    }
}

foreach name {SDC_FILE SDC_NETLIST SDC_LIBS SDC_MODE SDC_CLK_PERIOD DESIGN} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { puts "FAIL $name is not set"; exit 1 }
}
set mode $::env(SDC_MODE)
foreach file [concat $::env(SDC_FILE) $::env(SDC_NETLIST) $::env(SDC_LIBS)] {
    if {![file isfile $file]} { puts "FAIL $mode: no file at $file"; exit 1 }
}
puts "$mode: $::env(SDC_FILE) on $::env(SDC_NETLIST)"

# Self-contained
set source [open $::env(SDC_FILE)]
set number 0
set problems {}
foreach line [split [read $source] \n] {
    incr number
    if {[regexp {(^|[;\[])\s*source\s} $line]} { lappend problems "line $number: [string trim $line]" }
}
close $source
verdict "$mode: no source line" $problems

foreach lib $::env(SDC_LIBS) { read_liberty $lib }
read_verilog $::env(SDC_NETLIST)
link_design $::env(DESIGN)

# Output and error of a command. sta::with_output_to_variable would hide the error.
proc captured {command} {
    sta::redirect_string_begin
    set failed [catch { uplevel #0 $command } message]
    set report [sta::redirect_string_end]
    return [list $failed $message $report]
}

# Objects
# Every warning or error of the read counts, a missing port, pin, cell, net or clock above all.
lassign [captured {read_sdc $::env(SDC_FILE)}] failed message report
set problems {}
foreach line [split $report \n] {
    if {[regexp -nocase {warning|error} $line]} { lappend problems [string trim $line] }
}
if {$failed} { lappend problems "read_sdc stopped: $message" }
verdict "$mode: read without warnings" $problems

# Core clock at the view's own period
# A grade's constraints written at the other grade's period read back without a warning.
set expected $::env(SDC_CLK_PERIOD)
set problems {}
set clock [get_clocks -quiet clk]
if {![llength $clock]} {
    lappend problems "no clock clk"
} elseif {![string is double -strict $expected]} {
    lappend problems "expected period $expected is not a number"
} else {
    set period [get_property $clock period]
    if {abs($period - $expected) > 1e-4} { lappend problems "clk period [format %g $period] ns, expected $expected ns" }
}
verdict "$mode: clk period $expected ns" $problems

# Endpoints
lassign [captured {check_setup -verbose -unconstrained_endpoints}] failed message report
set problems {}
foreach line [split $report \n] {
    if {[string trim $line] ne ""} { lappend problems [string trim $line] }
}
if {$failed} { lappend problems "check_setup stopped: $message" }
verdict "$mode: no unconstrained endpoint" $problems

if {$failures} {
    puts "handoff sdc $mode: $failures failed"
    exit 1
}
puts "handoff sdc $mode: all passed"
