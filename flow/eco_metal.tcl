# Release 1.1 as a metal-only ECO on the routed 1.0 layout: spare cells take the plan's gates, and
# only the nets whose pins change are routed again. No cell is added, removed, moved or resized.
source flow/read_libraries.tcl

read_db $::env(BASE_DB)
source flow/read_scenes.tcl
source flow/clock_report.tcl
set ::clock_tree_built 1
read_modes
source $platform/setRC.tcl
set_extraction_rules_file $platform/rcx_patterns.rules
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(ECO_PLAN)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set eco_dir $::env(ECO_DIR)
set reports $::env(ECO_REPORTS)
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Parasitics as sign-off scales them: capacitance 1.12 at the slow corner and 0.88 at the fast one
proc read_extracted {name} {
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics
    set nominal $::eco_dir/$name.spef
    write_spef $nominal
    set channel [open $nominal]
    set text [read $channel]
    close $channel
    file delete $nominal
    foreach {side scale} {max 1.12 min 0.88} {
        if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" scaled]} {
            error "no capacitance unit of 1 PF in $nominal"
        }
        set channel [open $::eco_dir/$name.$side.spef w]
        puts -nonewline $channel $scaled
        close $channel
    }
    foreach mode $::modes {
        read_spef -corner ${mode}_slow $::eco_dir/$name.max.spef
        read_spef -corner ${mode}_fast $::eco_dir/$name.min.spef
    }
}

proc scene_figures {} {
    set lines [list [format "%-18s %9s %9s" scene setup hold]]
    foreach scene [sta::scenes] {
        lappend lines [format "%-18s %9.3f %9.3f" [$scene name] \
            [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
    }
    return $lines
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Places of a net's pins, the spare's own pins left out
proc net_points {net} {
    set points {}
    foreach iterm [$net getITerms] {
        if {![string match spare_* [[$iterm getInst] getName]]} {
            lappend points [centre [$iterm getInst]]
        }
    }
    return $points
}

proc nearest {point points} {
    set best {}
    foreach other $points {
        set length [distance $point $other]
        if {$best eq "" || $length < $best} {
            set best $length
        }
    }
    return $best
}

# Worst setup slack of the paths through a pin, over the scenes
proc pin_slack {inst_name pin} {
    set sta_pin [get_pins -quiet "[string map {\\ ""} $inst_name]/$pin"]
    if {$sta_pin eq ""} {
        error "no pin $inst_name/$pin"
    }
    return [get_property $sta_pin slack_max]
}

# Cells and net pins as 1.0 has them, to count what changes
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
proc cell_places {} {
    set places {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $places
}

# Free spare cells by kind: inputs tied, output open
proc free_spares {} {
    set counts {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^spare_\d+_([a-z]+)_\d+$} [$inst getName] -> kind] && $kind ni {low high}} {
            set output [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
            dict incr counts $kind 0
            if {[$output getNet] eq "NULL"} {
                dict incr counts $kind
            }
        }
    }
    return $counts
}

# Worst setup and hold slack at the input of each register that the plan changes, over the scenes
proc register_slacks {} {
    set lines {}
    foreach register $::eco_registers {
        set pin [get_pins "[string map {\\ ""} $register]/D"]
        lappend lines [format "%-36s %9.3f %9.3f" $register [get_property $pin slack_max] [get_property $pin slack_min]]
    }
    return $lines
}

# Wire length of some nets, in um
proc wire_length {names} {
    set length 0
    foreach name $names {
        set net [[ord::get_db_block] findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            incr length [[$net getWire] getLength]
        }
    }
    expr {double($length) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# The registers whose inputs the ECO changes: those that the plan's gates drive, and those behind the
# gates whose pins it takes
set eco_registers {}
foreach gate $eco_gates {
    foreach take [dict get $gate takes] {
        set inst [$block findInst [lindex $take 0]]
        if {[[$inst getMaster] isSequential]} {
            lappend eco_registers [$inst getName]
        } else {
            set output [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
            foreach load [[$output getNet] getITerms] {
                if {[[[$load getInst] getMaster] isSequential]} {
                    lappend eco_registers [[$load getInst] getName]
                }
            }
        }
    }
}
set eco_registers [lsort -unique $eco_registers]

read_extracted eco_before
set before [scene_figures]
set registers_before [register_slacks]
set spares_before [free_spares]
set places [cell_places]
set pins [net_pins]

# Gates by criticality: the gate whose pins see the least slack picks its spare first.
set order {}
foreach gate $eco_gates {
    set slack 1e9
    foreach take [dict get $gate takes] {
        set slack [expr {min($slack, [pin_slack {*}$take])}]
    }
    lappend order [list $slack $gate]
}
# Gates that feed only other new gates follow the gates that they feed.
set ordered {}
foreach item [lsort -real -index 0 $order] {
    if {[llength [dict get [lindex $item 1] takes]]} {
        lappend ordered $item
    }
}
foreach item [lreverse $order] {
    if {![llength [dict get [lindex $item 1] takes]]} {
        lappend ordered $item
    }
}

# Wire that a gate at POINT needs to reach its nets and the pins that it takes, in database units
proc wire_cost {gate point} {
    global block placed eco_gates
    set length 0
    dict for {pin nets} [dict get $gate inputs] {
        set reach {}
        foreach net_name $nets {
            if {[dict exists $placed $net_name]} {
                set points [list [dict get $placed $net_name]]
            } elseif {[string match eco_* $net_name]} {
                continue
            } else {
                set points [net_points [$block findNet $net_name]]
            }
            set span [nearest $point $points]
            if {$reach eq "" || $span < $reach} {
                set reach $span
            }
        }
        if {$reach ne ""} {
            incr length $reach
        }
    }
    foreach take [dict get $gate takes] {
        incr length [distance $point [centre [$block findInst [lindex $take 0]]]]
    }
    foreach other $eco_gates {
        dict for {pin nets} [dict get $other inputs] {
            if {[dict get $gate output] in $nets && [dict exists $placed [dict get $other output]]} {
                incr length [distance $point [dict get $placed [dict get $other output]]]
            }
        }
    }
    return $length
}

# Centre of each spare group
set groups {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_(\d+)_} [$inst getName] -> group]} {
        dict lappend group_points $group [centre $inst]
    }
}
dict for {group points} $group_points {
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    dict set groups $group [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

set spare_masters {inv sg13g2_inv_2 nand sg13g2_nand2_2 nor sg13g2_nor2_2 mux sg13g2_mux2_2}
set output_pins {inv Y nand Y nor Y mux X}
set placed {}
set used {}
set chosen {}
set log [open $reports/eco_metal.spares.rpt w]
puts $log [format "%-16s %-5s %-16s %9s %9s %9s  %s" gate kind spare "x um" "y um" "wire um" "choice"]

foreach item $ordered {
    lassign $item slack gate
    set name [dict get $gate name]
    set kind [dict get $gate kind]
    set output_name [dict get $gate output]

    # Fixed points: the nets on the inputs (or their candidates), the pins that the output takes,
    # and new gates already placed on either side
    set candidates {}
    foreach inst [$block getInsts] {
        if {[string match "spare_*_${kind}_*" [$inst getName]] && [[$inst getMaster] getName] eq [dict get $spare_masters $kind]
                && [[$inst findITerm [dict get $output_pins $kind]] getNet] eq "NULL" && [$inst getName] ni $used} {
            lappend candidates $inst
        }
    }
    if {![llength $candidates]} {
        error "$name: no free spare of kind $kind"
    }
    set best {}
    foreach spare $candidates {
        set length [wire_cost $gate [centre $spare]]
        if {$best eq "" || $length < [lindex $best 1]} {
            set best [list $spare $length]
        }
    }
    # The cell of the kind that would cost least, free or not
    set ideal {}
    foreach inst [$block getInsts] {
        if {[string match "spare_*_${kind}_*" [$inst getName]]} {
            set cost [wire_cost $gate [centre $inst]]
            if {$ideal eq "" || $cost < [lindex $ideal 1]} {
                set ideal [list [$inst getName] $cost]
            }
        }
    }
    # A gate that feeds only new gates joins the path of the gate that it feeds.
    if {![llength [dict get $gate takes]]} {
        foreach other [dict values $chosen] {
            dict for {pin nets} [dict get $other inputs] {
                if {$output_name in $nets} {
                    set slack [expr {min($slack, [dict get $other slack])}]
                }
            }
        }
    }
    dict set gate slack $slack
    lassign $best spare length
    lappend used [$spare getName]
    dict set placed $output_name [centre $spare]
    dict set gate spare [$spare getName]
    dict set chosen $name $gate

    # Where the cheapest group had no free cell of the kind left, the wire that the next one cost
    set group [lindex [split [$spare getName] _] 1]
    lassign [centre $spare] x y
    set note "nearest"
    if {[lindex $ideal 0] ne [$spare getName]} {
        set note [format "%s taken before: %.1f um more than there" [lindex $ideal 0] \
            [expr {double($length - [lindex $ideal 1]) / $dbu}]]
    }
    puts $log [format "%-16s %-5s %-16s %9.2f %9.2f %9.1f  %s; setup slack %.3f ns before" $name $kind \
        [$spare getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {double($length) / $dbu}] \
        $note $slack]
}
close $log

# Connections
global_route -start_incremental
set new_nets {}
dict for {name gate} $chosen {
    set net [odb::dbNet_create $block [dict get $gate output]]
    lappend new_nets $net
}
dict for {name gate} $chosen {
    # A spare and its tie nets are kept from repair until used.
    set spare [$block findInst [dict get $gate spare]]
    $spare setDoNotTouch 0
    foreach iterm [$spare getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            [$iterm getNet] setDoNotTouch 0
        }
    }
    set here [centre $spare]
    dict for {pin nets} [dict get $gate inputs] {
        set target {}
        set reach {}
        foreach net_name $nets {
            set net [$block findNet $net_name]
            if {$net eq "NULL"} {
                error "$name: no net $net_name"
            }
            if {[dict exists $placed $net_name]} {
                set span [distance $here [dict get $placed $net_name]]
            } else {
                set span [nearest $here [net_points $net]]
            }
            if {$reach eq "" || $span < $reach} {
                set reach $span
                set target $net
            }
        }
        set iterm [$spare findITerm $pin]
        $iterm disconnect
        $iterm connect $target
    }
    [$spare findITerm [dict get $output_pins [dict get $gate kind]]] connect [$block findNet [dict get $gate output]]
    foreach take [dict get $gate takes] {
        set iterm [[$block findInst [lindex $take 0]] findITerm [lindex $take 1]]
        $iterm disconnect
        $iterm connect [$block findNet [dict get $gate output]]
    }
}

# Nets whose pins changed lose their wires; a net left with its driver alone keeps none.
set touched {}
dict for {name now_pins} [net_pins] {
    if {![dict exists $pins $name] || [dict get $pins $name] ne $now_pins} {
        lappend touched $name
    }
}
set wire_before [wire_length $touched]
foreach name $touched {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental

# Antennas are cured by a change of layer alone, never by a diode or any other cell: the router bridges
# with metal where its options allow (ECO_ROUTE_OPTIONS, from the make include), and any violation left
# gets jumpers and another route.
set route_options [expr {[info exists ::env(ECO_ROUTE_OPTIONS)] ? $::env(ECO_ROUTE_OPTIONS) : {}}]
detailed_route -output_drc $reports/eco_metal.drc.rpt -verbose 1 {*}$route_options
set antenna_rounds 0
while {[set antennas [check_antennas -report_file $reports/eco_metal.antenna.rpt]] > 0 && $antenna_rounds < 3} {
    repair_antennas sg13g2_antennanp -jumper_only
    detailed_route -output_drc $reports/eco_metal.drc.rpt -verbose 1 {*}$route_options
    incr antenna_rounds
}

# What changed besides the plan
set changes {added 0 removed 0 moved 0 resized 0}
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

if {[dict get $changes added] || [dict get $changes removed] || [dict get $changes moved] || [dict get $changes resized]} {
    error "the ECO changed cells: $changes"
}

global_connect
write_db $eco_dir/11_eco_metal.odb
write_def $eco_dir/final.def
write_verilog -remove_cells $fill_cells $eco_dir/final.v

read_extracted eco_after
set after [scene_figures]
set registers_after [register_slacks]
set wire_after [wire_length $touched]
set spares_after [free_spares]

# Cells and nets of the ECO, for its picture
set channel [open $eco_dir/eco_metal.marks.tcl w]
puts $channel "# Cells and nets that the ECO changed, written by flow/eco_metal.tcl"
puts $channel [list set eco_cells [lsort $used]]
puts $channel [list set eco_nets [lsort $touched]]
close $channel
detailed_route -check_only -output_drc $reports/eco_metal.drc.rpt
set channel [open $reports/eco_metal.drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $channel]]
close $channel

set summary [open $reports/eco_metal.summary.rpt w]
puts $summary "before, ns\n[join $before \n]\n\nafter, ns\n[join $after \n]\n"
dict for {kind count} $changes {
    puts $summary "cells $kind $count"
}
puts $summary "registers whose input changed: worst setup and hold slack over the scenes, ns"
puts $summary [format "%-36s %9s %9s" "before" setup hold]
puts $summary [join $registers_before \n]
puts $summary [format "%-36s %9s %9s" "after" setup hold]
puts $summary [join $registers_after \n]
puts $summary ""
puts $summary "spare cells used [llength $used]: [lsort $used]"
puts $summary "free spare cells before: $spares_before"
puts $summary "free spare cells after:  $spares_after"
puts $summary [format "wire of the rerouted nets: %.1f um before, %.1f um after, %.1f um added" \
    $wire_before $wire_after [expr {$wire_after - $wire_before}]]
puts $summary "nets with new pins [llength $touched]: [lsort $touched]"
puts $summary "router violations $violations"
puts $summary "antenna violations $antennas, after $antenna_rounds rounds of jumpers"
close $summary
puts [join $after \n]
