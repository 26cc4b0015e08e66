# Steps shared by the stages of ECO 2
source [file join [file dirname [info script]] .. flow common.tcl]

# Names of one kind (added, net) from the spare-cell step's list
proc eco_list {kind} {
    set names {}
    set list [open $::report_dir/eco2_spares.txt]
    foreach line [split [read $list] \n] {
        if {[regexp {^(\S+) (.+)$} $line -> found name] && $found eq $kind} { lappend names $name }
    }
    close $list
    return $names
}
