# Endpoints that each timing exception covers, on the layout of a sign-off run folder
source flow/settings.tcl

proc setting {name default} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

set run [setting EXCEPTED_RUN ""]
set out [setting EXCEPTED_OUT ""]
set mode [setting EXCEPTED_MODE ""]
set corner [setting EXCEPTED_CORNER slow_1p08V_125C]
set role [setting EXCEPTED_ROLE slow]

# Inputs
if {$run eq "" || $out eq "" || $mode eq ""} {
    puts "FAIL EXCEPTED_RUN, EXCEPTED_MODE and EXCEPTED_OUT must be set"
    exit 1
}
set layout $run/layout/final.odb
set spef $run/parasitics/$corner.spef
set sdc $run/timing/$mode/$corner/effective.sdc
foreach file [list $layout $spef $sdc] {
    if {![file isfile $file]} {
        puts "FAIL no $file: run sign-off's exceptions check into $run first"
        exit 1
    }
}

# Layout, as sign-off reads it
suppress_message STA 1212
foreach library [concat [dict get $cell_libs $role] [dict get $macro_libs $role]] { read_liberty $library }
read_db $layout
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
puts "layout $layout"

# Splits an SDC into whole commands, with continued lines joined
proc commands {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set found {}
    set command ""
    foreach line [split [string map [list "\\\n" " "] $text] \n] {
        append command $line \n
        if {![info complete $command]} continue
        if {[string trim $command] ne "" && ![string match #* [string trim $command]]} { lappend found [string trim $command] }
        set command ""
    }
    if {[string trim $command] ne ""} { error "$file ends inside a command" }
    return $found
}

set path_exceptions {set_false_path set_max_delay set_min_delay set_multicycle_path}
set other_exceptions {set_case_analysis set_disable_timing set_clock_groups set_logic_zero set_logic_one set_logic_dc
    set_sense set_clock_sense}

# Analysis sides an exception applies to
proc sides {command flags} {
    switch $command {
        set_max_delay { return max }
        set_min_delay { return min }
        set_multicycle_path { return [expr {"-hold" in $flags ? "min" : "max"}] }
        set_false_path {
            if {"-setup" in $flags && "-hold" ni $flags} { return max }
            if {"-hold" in $flags && "-setup" ni $flags} { return min }
            return {max min}
        }
    }
}

proc emit {args} { puts $::report [join $args \t] }
proc name {object} { sta::get_full_name $object }
proc master {pin} {
    if {[$pin is_top_level_port]} { return port }
    [[$pin instance] cell] name
}
set registers {}
foreach cell [all_registers -cells] { dict set registers [name $cell] 1 }
proc kind {pin} {
    if {[$pin is_top_level_port]} { return port }
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} { return macro }
    expr {[dict exists $::registers [name [$pin instance]]] ? "register" : "gate"}
}

set report [open $out.part w]
emit layout $layout

set kept {}
set exceptions {}
foreach command [commands $sdc] {
    set word [lindex [regexp -inline {^\S+} $command] 0]
    if {$word in $path_exceptions} {
        lappend exceptions $command
    } else {
        lappend kept $command
        if {$word in $other_exceptions} { emit other $mode $word [regsub -all {\s+} $command " "] }
    }
}

# Every path exception is taken out, so that each one's paths are found before another cuts or
# claims them, and the delay limits are put back: they cut no path, and they time the ends that a
# path from an input reaches with no clock, such as a mux input that case analysis blocks.
set stripped $out.sdc
set channel [open $stripped w]
puts $channel [join $kept \n]
close $channel
read_sdc $stripped
foreach command $exceptions {
    if {[regexp {^set_(max|min)_delay\s} $command]} { uplevel #0 $command }
}
puts "$mode: [llength $exceptions] path exceptions in $sdc"

set index 0
foreach command $exceptions {
    incr index
    set word [lindex [regexp -inline {^\S+} $command] 0]
    # Arguments with their object lists substituted
    set arguments [uplevel #0 "list [string range $command [string length $word] end]"]
    set flags {}
    set query {}
    for {set at 0} {$at < [llength $arguments]} {incr at} {
        set argument [lindex $arguments $at]
        switch -- $argument {
            -setup - -hold - -ignore_clock_latency - -end - -start { lappend flags $argument }
            -from - -rise_from - -fall_from - -to - -rise_to - -fall_to - -through - -rise_through - -fall_through {
                lappend query $argument [lindex $arguments [incr at]]
            }
            -comment { incr at }
            default {
                if {[string is double -strict $argument] && $at == [llength $arguments] - 1} continue
                puts "FAIL $mode: cannot read '$argument' in: $command"
                exit 1
            }
        }
    }
    set text [regsub -all {\s+} $command " "]
    emit exception $mode $index $word [sides $word $flags] $text

    # The ends of the paths that the exception selects, in setup and hold analysis alike; the
    # sides on which each was found are kept, so that an end with no check on the exception's
    # own side shows.
    set ends {}
    set sides {}
    set roles {}
    foreach side {max min} {
        foreach end [find_timing_paths -path_delay $side {*}$query -group_path_count 100000000 -endpoint_path_count 1] {
            set pin [$end pin]
            set key [name $pin]
            if {![dict exists $ends $key]} {
                set start [get_property $end startpoint]
                dict set ends $key [list [master $pin] [kind $pin] [name $start] [master $start] [kind $start]]
            }
            dict lappend sides $key $side
            dict lappend roles $key [$end check_role]
        }
    }
    foreach key [lsort [dict keys $ends]] {
        emit endpoint $mode $index $key {*}[dict get $ends $key] [join [lsort -unique [dict get $sides $key]] ,] \
            [join [lsort -unique [dict get $roles $key]] ,]
    }
    puts "  $index $text: [dict size $ends] endpoints"
}
emit end
close $report
file rename -force $out.part $out
