# Which registers take a scan twin

proc scan_twin {master_name} {
    if {[regexp {^sg13g2_dfrbpq_(\d)$} $master_name -> drive]} {
        return sg13g2_sdfrbpq_$drive
    }
    return ""
}

# Reset pin driven by anything but a tie cell, through buffers at most
proc asynchronous_reset {inst} {
    set net [[$inst findITerm RESET_B] getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return 1
        }
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_tiehi $master]} {
            return 0
        }
        if {![string match sg13g2_buf_* $master]} {
            return 1
        }
        set net [[$driver findITerm A] getNet]
    }
    return 1
}

# The clock mux and the reset synchronizers keep plain flops, so shift never disturbs the clock
# selection or a reset. Reset synchronizers are the only registers with an asynchronous reset.
proc scan_exempt {inst} {
    set name [string map {\\/ /} [$inst getName]]
    foreach pattern $::env(SCAN_PLAIN_INSTANCES) {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    asynchronous_reset $inst
}
