# Post-route ECO on extracted parasitics, then the final DEF and netlist
source flow/read_libraries.tcl

read_db $::env(RESULTS_DIR)/9_route.odb
source flow/read_scenes.tcl
source flow/clock_report.tcl
set ::clock_tree_built 1
read_modes
source $platform/setRC.tcl
set_extraction_rules_file $platform/rcx_patterns.rules
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use {
    sg13g2_dfrbp_* sg13g2_sdfrbp_* sg13g2_sdfbbp_* sg13g2_dlh* sg13g2_dll*
    sg13g2_lgcp_* sg13g2_slgcp_* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_sighold
    sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
}
add_memory_hold_margin $::env(MEMORY_HOLD_MARGIN)

set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Final views of the routed layout, replaced below if the ECO changes it
# The netlist leaves out the fill cells, which hold no logic.
write_def $::env(RESULTS_DIR)/final.def
write_verilog -remove_cells $fill_cells $::env(RESULTS_DIR)/final.v

# Parasitics of each corner
# The platform's extraction rules hold a single model, at nominal RC. Sign-off times the slow corner
# with their capacitance scaled by 1.12 and the fast one by 0.88, resistance unchanged, so each scene
# reads a copy of the extracted SPEF whose capacitance unit is scaled so.
proc read_corner_parasitics {} {
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics
    set nominal $::env(RESULTS_DIR)/eco.spef
    write_spef $nominal
    set channel [open $nominal]
    set text [read $channel]
    close $channel
    foreach {side scale} {max 1.12 min 0.88} {
        if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" scaled]} {
            error "no capacitance unit of 1 PF in $nominal"
        }
        set channel [open $::env(RESULTS_DIR)/eco.$side.spef w]
        puts -nonewline $channel $scaled
        close $channel
    }
    file delete $nominal
    foreach mode $::modes {
        read_spef -corner ${mode}_slow $::env(RESULTS_DIR)/eco.max.spef
        read_spef -corner ${mode}_fast $::env(RESULTS_DIR)/eco.min.spef
    }
}

# Worst slack and TNS of setup and hold in ns for each scene, and the pins that break a limit
proc timing_figures {} {
    set figures {}
    foreach scene [sta::scenes] {
        dict set figures [$scene name] [list \
            [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
            [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
    }
    dict set figures limits [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
        [sta::max_fanout_violation_count]]
    return $figures
}

proc figure_lines {figures} {
    set lines [list [format "%-18s %9s %9s %9s %9s" scene setup "setup tns" hold "hold tns"]]
    dict for {scene values} $figures {
        if {$scene ne "limits"} {
            lappend lines [format "%-18s %9.3f %9.3f %9.3f %9.3f" $scene {*}$values]
        }
    }
    lassign [dict get $figures limits] slews capacitances fanouts
    lappend lines "pins over their limit: slew $slews, capacitance $capacitances, fanout $fanouts"
    return $lines
}

proc misses {figures} {
    set misses {}
    dict for {scene values} $figures {
        if {$scene eq "limits"} {
            continue
        }
        lassign $values setup setup_tns hold
        if {$setup < $::env(SETUP_MARGIN)} {
            lappend misses "$scene setup [format %.3f $setup] ns"
        }
        if {$hold < $::env(HOLD_MARGIN)} {
            lappend misses "$scene hold [format %.3f $hold] ns"
        }
    }
    foreach kind {slew capacitance fanout} count [dict get $figures limits] {
        if {$count > 0} {
            lappend misses "$count pins over their $kind limit"
        }
    }
    return $misses
}

read_corner_parasitics
set before [timing_figures]
set before_misses [misses $before]
set report [open $::env(REPORTS_DIR)/eco.before.rpt w]
puts $report [join [figure_lines $before] \n]
puts $report "\nmargins: setup $::env(SETUP_MARGIN) ns, hold $::env(HOLD_MARGIN) ns, memory hold $::env(MEMORY_HOLD_MARGIN) ns more"
close $report

# Cells and nets as the router left them, to find what the repair changes
proc cell_places {} {
    set places {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $places
}

proc net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
            list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
        }]]
    }
    return $pins
}

# Only the cells that the repair added, resized or moved are legalized; the others are locked.
proc legalize {places} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $places $name]
                && [dict get $places $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement
}

# Nets that are new, whose pins changed, or that reach a new, resized or moved cell, with their
# wires taken off for the router
proc clear_touched_nets {places pins} {
    set block [ord::get_db_block]
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $places $name]
                && [dict get $places $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched [$net getName] 1
            }
        }
    }
    dict for {name now_pins} [net_pins] {
        if {![dict exists $pins $name] || [dict get $pins $name] ne $now_pins} {
            dict set touched $name 1
        }
    }
    foreach name [dict keys $touched] {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    return [dict keys $touched]
}

set antenna_rounds 0
set changes {added 0 resized 0 removed 0 moved 0}
set rerouted {}
if {![llength $before_misses]} {
    puts "nothing to repair: every scene meets setup by $::env(SETUP_MARGIN) ns and hold by\
        $::env(HOLD_MARGIN) ns, and no slew, capacitance or fanout limit is broken"
    puts [join [figure_lines $before] \n]
    file copy -force $::env(RESULTS_DIR)/9_route.odb $::env(RESULTS_DIR)/10_eco.odb
    set after $before
} else {
    puts "to repair: [join $before_misses {, }]"
    puts [join [figure_lines $before] \n]

    # Repair
    # ECO_HOLD_OPTIONS, where the make include sets it, holds options of the hold repair that only some
    # tools take, such as one that pads only the ends that miss the margin.
    remove_fillers
    set places [cell_places]
    set pins [net_pins]
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
    set hold_options [expr {[info exists ::env(ECO_HOLD_OPTIONS)] ? $::env(ECO_HOLD_OPTIONS) : {}}]
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN) {*}$hold_options
    legalize $places
    global_route -end_incremental
    set rerouted [clear_touched_nets $places $pins]
    detailed_route -output_drc $::env(REPORTS_DIR)/eco.drc.rpt -verbose 1

    # Antennas of the new wires
    while {[check_antennas -report_file $::env(REPORTS_DIR)/eco.antenna.rpt] > 0 && $antenna_rounds < 3} {
        set round_places [cell_places]
        set round_pins [net_pins]
        global_route -start_incremental
        repair_antennas sg13g2_antennanp -ratio_margin $::env(ANTENNA_MARGIN)
        legalize $round_places
        global_route -end_incremental
        lappend rerouted {*}[clear_touched_nets $round_places $round_pins]
        detailed_route -output_drc $::env(REPORTS_DIR)/eco.drc.rpt -verbose 1
        incr antenna_rounds
    }
    set rerouted [lsort -unique $rerouted]

    # Changed cells
    set now [cell_places]
    dict for {name place} $now {
        if {![dict exists $places $name]} {
            dict incr changes added
        } elseif {[lindex [dict get $places $name] 0] ne [lindex $place 0]} {
            dict incr changes resized
        } elseif {[dict get $places $name] ne $place} {
            dict incr changes moved
        }
    }
    dict for {name place} $places {
        if {![dict exists $now $name]} {
            dict incr changes removed
        }
    }

    # Fill
    filler_placement $fill_cells
    global_connect
    check_placement

    write_db $::env(RESULTS_DIR)/10_eco.odb
    write_def $::env(RESULTS_DIR)/final.def
    write_verilog -remove_cells $fill_cells $::env(RESULTS_DIR)/final.v

    read_corner_parasitics
    set after [timing_figures]
}

# Final checks and reports
detailed_route -check_only -output_drc $::env(REPORTS_DIR)/eco.drc.rpt
set channel [open $::env(REPORTS_DIR)/eco.drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/eco.antenna.rpt]

set report $::env(REPORTS_DIR)/eco.timing.rpt
report_worst_slack -max -digits 3 > $report
report_worst_slack -min -digits 3 >> $report
report_tns -max -digits 3 >> $report
report_checks -path_delay max -group_path_count 10 -format end -digits 3 >> $report
report_checks -path_delay min -group_path_count 10 -format end -digits 3 >> $report
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 3 > $::env(REPORTS_DIR)/eco.paths.rpt
report_clock_trees $::env(REPORTS_DIR)/eco.clock_tree.rpt {core_clk pclk scan_clk}
report_design_area > $::env(REPORTS_DIR)/eco.area.rpt

set summary [open $::env(REPORTS_DIR)/eco.summary.rpt w]
if {[llength $before_misses]} {
    puts $summary "repaired: [join $before_misses {, }]"
} else {
    puts $summary "nothing to repair, 10_eco.odb is a copy of 9_route.odb"
}
puts $summary "\nbefore, ns"
puts $summary [join [figure_lines $before] \n]
puts $summary "\nafter, ns"
puts $summary [join [figure_lines $after] \n]
puts $summary ""
dict for {kind count} $changes {
    puts $summary "cells $kind $count"
}
puts $summary "nets rerouted [llength $rerouted]"
puts $summary "antenna rounds $antenna_rounds"
puts $summary "router violations $violations"
puts $summary "antenna violations $antennas"
set left [misses $after]
if {[llength $left]} {
    puts $summary "left: [join $left {, }]"
}
close $summary
puts "after the ECO"
puts [join [figure_lines $after] \n]
if {[llength $left]} {
    puts "left: [join $left {, }]"
}
