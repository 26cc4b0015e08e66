# Steps shared by the stages of ECO 4
source [file join [file dirname [info script]] .. flow common.tcl]
source $::env(ECO4_PATCH_TCL)

# Names in the patch come without the database's escapes
proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]] }
    if {$inst eq "NULL"} { error "eco4: no instance $name" }
    return $inst
}

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { set net [[ord::get_db_block] findNet [string map {[ \\[ ] \\]} $name]] }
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

# A net's name without the database's escapes, as the patch writes it
proc plain_name {net} {
    string map {\\ {}} [$net getName]
}
