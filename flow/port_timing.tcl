# Flat port timing of one mode at one corner, in the terms of the Liberty view
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set spef $::env(VIEW_SPEF)
set_thread_count 4

# Libraries, layout, parasitics and constraints as for the view, drivers left out
source flow/read_corner.tcl
read_sdc_undriven constraints/tsf_slice_$mode.sdc
read_spef $::env(VIEW_SPEF)

# Clocks' source ports, and how a path end at an output reads
source flow/port_paths.tcl
set source_port [clock_source_ports [file rootname $::env(PORT_TIMING)].sdc]

# A load in place of the constraints' one, to judge the views between the points of their tables
if {[info exists ::env(PORT_LOAD)] && $::env(PORT_LOAD) ne ""} {
    set_load $::env(PORT_LOAD) [all_outputs]
}

# A slew at the clock ports, which the constraints leave at 0, to judge the views along their clock-slew axis
if {[info exists ::env(PORT_CLOCK_SLEW)] && $::env(PORT_CLOCK_SLEW) ne ""} {
    set_input_transition $::env(PORT_CLOCK_SLEW) [get_ports [lsort -unique [dict values $source_port]]]
}

# Each path end as one row
proc write_end {stream port direction transition end} {
    global source_port
    set role [$end check_role]
    set points [get_property $end points]
    set arrival [get_property $end arrival]
    set endpoint [get_full_name [get_property $end endpoint]]
    set exception [$end is_path_delay]
    set slack [format %.5f [get_property $end slack]]
    set required [format %.5f [get_property $end required]]

    if {$direction eq "input"} {
        set clock [get_name [get_property $end endpoint_clock]]
        set edge [edge_name [[$end target_clk_edge] transition]]
        set start [get_property [lindex $points 0] arrival]
        set data [expr {$arrival - $start}]
        set latency [expr {[$end target_clk_delay] * 1e9}]
        set margin [expr {[$end margin] * 1e9}]

        # A bound with -ignore_clock_latency drops the clock from the check, while the model keeps
        # it: the figure then takes the clock pin's own latency, and the bound stays in required.
        if {$exception} {
            set side [expr {[regexp {setup|recovery} $role] ? "min" : "max"}]
            set clock_pin [get_property $end endpoint_clock_pin]
            set edge_time [lindex [[get_clocks $clock] waveform] [expr {$edge eq "rise" ? 0 : 1}]]
            set latency [expr {[get_property $clock_pin arrival_${side}_$edge] - $edge_time * 1e9}]
        }
        if {[regexp {setup|recovery} $role]} {
            set kind setup
            set value [expr {$data - $latency + $margin}]
        } elseif {[regexp {hold|removal} $role]} {
            set kind hold
            set value [expr {$latency - $data + $margin}]
        } else {
            error "$port: path end of role '$role' at $endpoint"
        }
        puts $stream [join [list $port input $kind [dict get $source_port $clock] $edge $transition [format %.5f $value] \
            $exception $endpoint [format %.5f $data] [format %.5f $margin] [format %.5f $latency] $required $slack $role] ,]
    } else {
        lassign [output_end_figure $port $end] clock edge kind value
        puts $stream [join [list $port output $kind [dict get $source_port $clock] $edge $transition [format %.5f $value] \
            $exception $endpoint "" "" "" $required $slack $role] ,]
    }
}

# Figures of every path end at every port
set stream [open $::env(PORT_TIMING).new w]
puts $stream "# mode $mode corner $corner database $::env(RESULTS_DIR)/10_eco.odb spef $::env(VIEW_SPEF) load [expr {[info exists ::env(PORT_LOAD)] && $::env(PORT_LOAD) ne {} ? $::env(PORT_LOAD) : {constraints}}] clock slew [expr {[info exists ::env(PORT_CLOCK_SLEW)] && $::env(PORT_CLOCK_SLEW) ne {} ? $::env(PORT_CLOCK_SLEW) : 0}]"
puts $stream "port,direction,kind,clock,edge,transition,value_ns,exception,endpoint,data_ns,margin_ns,latency_ns,required_ns,slack_ns,role"
set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
foreach port [lsort [lmap port [all_inputs] { get_full_name $port }]] {
    if {$port in $clock_ports} {
        puts $stream "$port,clock,,,,,,,,,,,,,"
        continue
    }
    puts $stream "$port,input,,,,,,,,,,,,,"
    foreach transition {rise fall} {
        foreach end [find_timing_paths -${transition}_from [get_ports $port] -path_delay min_max \
                -group_path_count 100000 -endpoint_path_count 1] {
            write_end $stream $port input $transition $end
        }
    }
}
foreach port [lsort [lmap port [all_outputs] { get_full_name $port }]] {
    puts $stream "$port,output,,,,,,,,,,,,,"
    foreach clock [all_clocks] {
        foreach transition {rise fall} {
            foreach end [find_timing_paths -from $clock -${transition}_to [get_ports $port] -path_delay min_max \
                    -group_path_count 4 -endpoint_path_count 2] {
                write_end $stream $port output $transition $end
            }
        }
    }
}
close $stream
file rename -force $::env(PORT_TIMING).new $::env(PORT_TIMING)
