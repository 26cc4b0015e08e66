# Steps shared by the stages of ECO 1
source [file join [file dirname [info script]] .. flow common.tcl]

# Names of one kind (added, removed, net) from the netlist step's list. The names keep the
# database's escapes, so they are cut from the line as text, not read as Tcl words.
proc eco_list {kind} {
    set names {}
    set list [open $::report_dir/eco1_netlist.txt]
    foreach line [split [read $list] \n] {
        if {[regexp {^(\S+) (.+)$} $line -> found name] && $found eq $kind} { lappend names $name }
    }
    close $list
    return $names
}
