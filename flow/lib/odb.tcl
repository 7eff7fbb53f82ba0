proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc microns {units} {
    return [expr {double($units) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# instances of one master, sorted by name
proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# the driving instance of a net, looked up through buffers and inverters
proc source_through_buffers {net} {
    while 1 {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            return [list NULL $net]
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            return [list $inst $net]
        }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} {
            return [list $inst NULL]
        }
    }
}

# the lane's SRAM role from its instance name: pair, content and half
proc buffer_sram_role {inst} {
    if {![regexp {bank([01])_(lo|hi)} [$inst getName] -> bank half]} {
        utl::error FLW 902 "[$inst getName] does not name its bank and half"
    }
    return [list $bank $half]
}

proc sram_role {inst} {
    if {![regexp {pair([0-9]+)_(work|del)_(lo|hi)} [$inst getName] -> pair content half]} {
        utl::error FLW 901 "[$inst getName] does not name its pair, content and half"
    }
    return [list $pair $content $half]
}
