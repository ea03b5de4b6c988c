# Hand-off SDC of one mode at one corner, resolved on the routed layout
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set spef $::env(HANDOFF_SPEF)
set_thread_count $::env(THREADS)
source flow/read_corner.tcl

# The working SDC is read as sign-off reads it, so its variables and the reference registers that
# it picked stay in the global namespace for the text below.
set ::clock_tree_built 1
set working constraints/tsf_slice_$mode.sdc
read_sdc $working

# Object handles as the commands that find them by name
proc object_words {value} {
    set commands {Pin get_pins Port get_ports Net get_nets Instance get_cells Clock get_clocks}
    set words {}
    set names {}
    set kind ""
    foreach word $value {
        if {[regexp {^_[0-9a-f]+_p_(\w+)$} $word -> type]} {
            if {![dict exists $commands $type]} { error "no command finds a $type ($word)" }
            if {$kind ne "" && $kind ne $type} { error "mixed objects in one value: $value" }
            set kind $type
            lappend names [get_full_name $word]
        } else {
            if {$kind ne ""} { lappend words "\[[dict get $commands $kind] {[join $names]}\]"; set kind ""; set names {} }
            lappend words $word
        }
    }
    if {$kind ne ""} { lappend words "\[[dict get $commands $kind] {[join $names]}\]" }
    return [join $words " "]
}

# A line with the working SDC's variables replaced by their values
proc resolve_line {line} {
    set out ""
    while {[regexp -indices {(\{\*\})?\$(?:::)?(\w+)} $line whole expand name]} {
        lassign $whole first last
        set variable [string range $line {*}$name]
        if {![info exists ::$variable]} { error "$variable is not set in the working SDC" }
        set value [set ::$variable]
        set words [object_words $value]
        if {[lindex $expand 0] < 0 && [llength $value] > 1 && ![string match {\[*\]} $words]} {
            set words [list $value]
        }
        append out [string range $line 0 $first-1] $words
        set line [string range $line $last+1 end]
    }
    return $out$line
}

proc propagated_clocks {} {
    set names {}
    foreach clock [all_clocks] {
        if {![$clock is_virtual] && [$clock is_propagated]} { lappend names [get_name $clock] }
    }
    return $names
}

# A reference as at_mean_arrival resolved it, with a note of where its budgets count from
proc reference_note {variable} {
    set words [set ::$variable]
    set clock [lindex $words 1]
    if {[lindex $words 0] ne "-clock" || [llength $words] ni {2 4}} { error "$variable is no clock reference: $words" }
    if {[llength $words] == 2} {
        return "# $clock reaches no register in this mode, so these budgets count from its source edge."
    }
    set pin [get_full_name [lindex $words 3]]
    set mean [format %.4f [mean_clock_arrival $clock]]
    return "# Budgets count from $clock at the register nearest its mean arrival on the routed tree\n# ($mean ns at $::corner), $pin."
}

# Comment lines that end the text so far, which a dropped block takes with it
proc drop_trailing_comments {textName} {
    upvar $textName text
    while {[llength $text] && [string match "#*" [string trim [lindex $text end]]]} {
        set text [lrange $text 0 end-1]
    }
}

# The lines of an SDC with its conditions, helpers and sourced files resolved
proc resolve_file {path {included 0}} {
    set handle [open $path]
    set lines [split [string trimright [read $handle] \n] \n]
    close $handle
    if {$included && [string match "#*" [lindex $lines 0]]} { set lines [lrange $lines 1 end] }

    set text {}
    set depth 0
    set keep {1}
    foreach line $lines {
        set trimmed [string trim $line]
        if {[regexp {^if \{(.*)\} \{$} $trimmed -> condition]} {
            set true [uplevel #0 [list expr $condition]]
            if {!$true} { drop_trailing_comments text }
            lappend keep [expr {[lindex $keep end] && $true}]
            incr depth
            continue
        }
        if {$depth > 0 && $trimmed eq "\}"} {
            set keep [lrange $keep 0 end-1]
            incr depth -1
            continue
        }
        if {[regexp {^\}?\s*else} $trimmed]} { error "$path: else is not resolved: $line" }
        if {![lindex $keep end]} continue
        if {$depth > 0} { set line [string range $line [expr {4 * $depth}] end] }

        if {[regexp {^source\s+(\S+)$} $trimmed -> file]} {
            if {[file tail $file] eq "sdc.tcl"} {
                lappend text "# Propagated clocks" \
                    "# Port budgets count from the routed trees, so every clock is propagated." \
                    "set_propagated_clock \[get_clocks [list [propagated_clocks]]\]"
            } else {
                lappend text {*}[resolve_file $file 1]
            }
            continue
        }
        if {[regexp {^set\s+(\w+)\s+\[at_mean_arrival\s} $trimmed -> variable]} {
            lappend text {*}[split [reference_note $variable] \n]
            continue
        }
        if {[regexp {^set\s+\w+\s} $trimmed]} continue
        if {[regexp {^(proc|namespace|foreach|while|for)\s} $trimmed]} { error "$path: not resolved: $line" }
        lappend text [resolve_line $line]
    }
    if {$depth != 0} { error "$path: an if block is not closed" }
    return $text
}

# Text of the working SDC with every variable, condition and helper resolved
set lines [resolve_file $working]
set header [lindex $lines 0]
set body [lrange $lines 1 end]
while {[llength $body] && [lindex $body 0] eq ""} { set body [lrange $body 1 end] }

set handle [open $::env(HANDOFF_SDC) w]
puts $handle "$header, resolved on the routed layout at $corner"
puts $handle "# The port delays hold at this corner only, because each corner picks its own reference register."
puts $handle ""
puts $handle [regsub -all {\n{3,}} [join $body \n] "\n\n"]
close $handle
