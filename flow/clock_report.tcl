# Insertion and skew of the clock trees in every scene, from the clock pins, with the late derate

# Late arrival at each register clock pin of a clock in a scene, as {pin time}
proc clock_arrivals {scene clock} {
    set arrivals {}
    foreach pin [all_registers -clock_pins] {
        with_output_to_variable text [list report_arrival -scene $scene -digits 4 $pin]
        if {[regexp "\\($clock \\^\\) r \[-0-9.\]+:(\[-0-9.\]+)" $text -> late]} {
            lappend arrivals [get_full_name $pin] $late
        }
    }
    return $arrivals
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

proc report_clock_trees {file clocks} {
    set memories {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            foreach iterm [$inst getITerms] {
                lappend memories "[string map {\\ ""} [$inst getName]]/[[$iterm getMTerm] getName]"
            }
        }
    }
    set channel [open $file w]
    puts $channel [format "%-18s %-9s %6s %9s %9s %9s %9s %9s" scene clock sinks insertion earliest skew "flop skew" "memories"]
    foreach scene [lmap scene [sta::scenes] { $scene name }] {
        foreach clock $clocks {
            set flops {}
            set macros {}
            foreach {pin late} [clock_arrivals $scene $clock] {
                if {$pin in $memories} {
                    lappend macros $late
                } else {
                    lappend flops $late
                }
            }
            if {![llength $flops]} {
                continue
            }
            set all [concat $flops $macros]
            set insertion [tcl::mathfunc::max {*}$all]
            set earliest [tcl::mathfunc::min {*}$all]
            set flop_skew [expr {[tcl::mathfunc::max {*}$flops] - [tcl::mathfunc::min {*}$flops]}]
            set offset "-"
            if {[llength $macros]} {
                set offset [format "%+.3f" [expr {[mean $macros] - [mean $flops]}]]
            }
            puts $channel [format "%-18s %-9s %6d %9.3f %9.3f %9.3f %9.3f %9s" $scene $clock [llength $all] \
                $insertion $earliest [expr {$insertion - $earliest}] $flop_skew $offset]
        }
    }
    puts $channel ""
    puts $channel "Times in ns at the clock pins of registers and memories, late derate, from the edge at the clock port."
    puts $channel "memories: mean arrival at the memories' clock pins less that at the flops."
    close $channel
}
