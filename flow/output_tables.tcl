# Clock-to-output figures of one mode at one corner for the Liberty view's output tables: each output
# timed on the routed layout at every point of a grid of clock slews at the clock ports and of loads
# at the outputs, one row for each arc and point
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set spef $::env(VIEW_SPEF)
set slews $::env(TABLE_SLEWS)
set loads $::env(TABLE_LOADS)
set_thread_count $::env(THREADS)

# Libraries, layout, parasitics and constraints as for the view, drivers left out
source flow/read_corner.tcl
read_sdc_undriven constraints/tsf_slice_$mode.sdc
read_spef $spef

# The top derates a view's arcs as it does any cell's, so the tables hold delays without derates.
unset_timing_derate

source flow/port_paths.tcl
set source_port [clock_source_ports [file rootname $::env(OUTPUT_TABLES)].sdc]
set clock_ports [lsort -unique [dict values $source_port]]
set outputs [lsort [lmap port [all_outputs] { get_full_name $port }]]

# The clocks that reach each output, found once at the constraints' own load. An output that no
# clock reaches in this mode (held by case analysis) has no arc in the view either.
set reach {}
foreach port $outputs {
    foreach clock [all_clocks] {
        if {[llength [find_timing_paths -from $clock -to [get_ports $port] -path_delay min_max]]} {
            dict lappend reach $port $clock
        }
    }
}

set stream [open $::env(OUTPUT_TABLES).new w]
puts $stream "# mode $mode corner $corner database $::env(RESULTS_DIR)/10_eco.odb spef $spef, delays without derates"
puts $stream "port,clock,edge,kind,transition,slew_ns,load_pf,value_ns,port_slew_ns"
foreach slew $slews {
    set_input_transition $slew [get_ports $clock_ports]
    foreach load $loads {
        set_load $load [all_outputs]
        foreach port $outputs {
            foreach clock [expr {[dict exists $reach $port] ? [dict get $reach $port] : {}}] {
                foreach transition {rise fall} {
                    # The latest and the earliest time of each launching edge
                    set figures {}
                    foreach end [find_timing_paths -from $clock -${transition}_to [get_ports $port] -path_delay min_max \
                            -group_path_count 4 -endpoint_path_count 2] {
                        lassign [output_end_figure $port $end] name edge kind value
                        set key [list [dict get $source_port $name] $edge $kind]
                        if {[dict exists $figures $key]} {
                            set known [dict get $figures $key]
                            set value [expr {$kind eq "clock_to_output_max" ? max($known, $value) : min($known, $value)}]
                        }
                        dict set figures $key $value
                    }
                    if {![dict size $figures]} {
                        error "$port: no $transition path from $clock at slew $slew and load $load"
                    }
                    dict for {key value} $figures {
                        lassign $key source edge kind
                        set side [expr {$kind eq "clock_to_output_max" ? "max" : "min"}]
                        set port_slew [get_property [get_ports $port] slew_${side}_$transition]
                        puts $stream [join [list $port $source $edge $kind $transition $slew $load \
                            [format %.5f $value] [format %.5f $port_slew]] ,]
                    }
                }
            }
        }
    }
}
close $stream
file rename -force $::env(OUTPUT_TABLES).new $::env(OUTPUT_TABLES)
