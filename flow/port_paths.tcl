# How a path end at a port reads in the terms of a Liberty view; shared by the port timing of the
# model check and by the output tables of the views

# Source port of each clock, by clock name. A generated clock counts from the port of its master,
# which a Liberty view names as related pin, and write_sdc is the only public place where that
# master shows, so the constraints are written to a scratch file and read back.
proc clock_source_ports {scratch_sdc} {
    write_sdc $scratch_sdc
    set ports {}
    foreach clock [all_clocks] {
        dict set ports [get_name $clock] [get_full_name [get_property $clock sources]]
    }
    set stream [open $scratch_sdc r]
    foreach line [split [read $stream] "\n"] {
        if {[regexp {^create_generated_clock -name (\S+) -source \[get_ports \{([^\}]+)\}\]} $line -> name port]} {
            dict set ports $name $port
        }
    }
    close $stream
    return $ports
}

proc edge_name {mark} { expr {$mark in {^ rise r} ? "rise" : "fall"} }

# Launching clock, its edge, the kind of arc and the clock-to-output time (from the clock's edge
# at its source) of a path end at an output port
proc output_end_figure {port end} {
    set clock [get_name [get_property $end startpoint_clock]]
    if {![regexp { (\S+) ([\^v]) crpr_pin } [[$end path] tag] -> tag_clock mark]} {
        error "$port: no launch edge in the tag '[[$end path] tag]'"
    }
    set edge [edge_name $mark]
    set launch [lindex [[get_clocks $tag_clock] waveform] [expr {$edge eq "rise" ? 0 : 1}]]
    set value [expr {[get_property $end arrival] - $launch * 1e9}]
    set kind [expr {[regexp {setup} [$end check_role]] ? "clock_to_output_max" : "clock_to_output_min"}]
    return [list $clock $edge $kind $value]
}
