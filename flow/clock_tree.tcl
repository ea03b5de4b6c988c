# Clock trees, then setup and hold repair in every mode at both corners
source flow/read_libraries.tcl

read_db $::env(RESULTS_DIR)/6_stitch.odb
source flow/read_scenes.tcl
source flow/clock_report.tcl
source $platform/setRC.tcl
set_extraction_rules_file $platform/rcx_patterns.rules
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set leaf_size $::env(CTS_LEAF_SIZE)
set gate_leaf_size $::env(CTS_GATE_LEAF_SIZE)

proc plain_name {object} {
    string map {\\ ""} [$object getName]
}

proc driver_of_inst {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
}

proc centre {iterm} {
    set box [[$iterm getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Splits pins into the given number of groups by halving along the longer side of their spread
proc split_by_place {pins groups} {
    if {$groups == 1} {
        return [list $pins]
    }
    set points [lmap pin $pins { concat $pin [centre $pin] }]
    set xs [lmap point $points { lindex $point 1 }]
    set ys [lmap point $points { lindex $point 2 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set points [lsort -integer -index $axis $points]
    set first_groups [expr {$groups / 2}]
    set first_count [expr {int(round(double([llength $points]) * $first_groups / $groups))}]
    set first [lmap point [lrange $points 0 [expr {$first_count - 1}]] { lindex $point 0 }]
    set second [lmap point [lrange $points $first_count end] { lindex $point 0 }]
    concat [split_by_place $first $first_groups] [split_by_place $second [expr {$groups - $first_groups}]]
}

# Splits a group of pins in halves until each part spans at most the given length (um, x plus y)
proc split_by_span {pins span} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    if {[llength $pins] < 2} {
        return [list $pins]
    }
    set xs [lmap iterm $pins { lindex [centre $iterm] 0 }]
    set ys [lmap iterm $pins { lindex [centre $iterm] 1 }]
    set extent [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] \
        - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    if {$extent <= $span} {
        return [list $pins]
    }
    set parts {}
    foreach half [split_by_place $pins 2] {
        lappend parts {*}[split_by_span $half $span]
    }
    return $parts
}

# Clock mux beside its pins
# The placer draws the mux towards the registers that its root drives. It belongs next to the
# clock pins, so that the way ahead of the tree stays short, and the trunk starts there. Its own
# gates, flops and the logic that only they read move with it.
proc port_centre {name} {
    set box [lindex [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBoxes] 0]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set mux_cells {}
foreach inst [$block getInsts] {
    if {[string match u_clock_mux/* [plain_name $inst]]} {
        lappend mux_cells $inst
    }
}
set added 1
while {$added} {
    set added 0
    foreach inst $mux_cells {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isInputSignal] || $net eq "NULL"} {
                continue
            }
            set driver ""
            set private 1
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                    set driver [$other getInst]
                } elseif {[lsearch -exact $mux_cells [$other getInst]] < 0} {
                    set private 0
                }
            }
            if {$driver ne "" && $private && [lsearch -exact $mux_cells $driver] < 0
                    && ![[$driver getMaster] isSequential] && [llength [$net getBTerms]] == 0} {
                lappend mux_cells $driver
                set added 1
            }
        }
    }
}
lassign [port_centre clk_bx3] fast_x fast_y
lassign [port_centre clk_bx2] slow_x slow_y
set root_x [expr {[[$block getCoreArea] xMin] + int($::env(CTS_MUX_INSET) * $dbu)}]
set root_y [expr {($fast_y + $slow_y) / 2}]
foreach inst $mux_cells {
    $inst setLocation $root_x $root_y
    $inst setPlacementStatus PLACED
}

# Port buffers
# Every input port but the clocks keeps one buffer at its pin, and the repairs leave its net alone.
# With the mux's reset synchronizers beside the pins, they would otherwise hang them on rst_n itself.
set input_buffer_master [$db findMaster sg13g2_buf_4]
foreach port [$block getBTerms] {
    set name [$port getName]
    set net [$port getNet]
    if {[$port getIoType] ne "INPUT" || $name in {clk_bx3 clk_bx2 pclk scan_clk} || $net eq "NULL"} {
        continue
    }
    set loads [$net getITerms]
    if {![llength $loads]} {
        continue
    }
    set first_load [[lindex $loads 0] getInst]
    if {[llength $loads] > 1 || ![string match sg13g2_buf_* [[$first_load getMaster] getName]]} {
        set buffer [odb::dbInst_create $block $input_buffer_master "[$net getName]_buffer"]
        set inside [odb::dbNet_create $block "[$net getName]_buffered"]
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $inside
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $inside
        set box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
        $buffer setLocation [$box xMin] [$box yMin]
        $buffer setPlacementStatus PLACED
    }
    $net setDoNotTouch 1
}

# Clock gates as leaf drivers
# Each gate is copied until every copy drives one small leaf of registers, placed in its middle,
# so the gates sit at the bottom of the tree and their enables reach them late. The gate cell comes
# in one weak size only, so its leaves are smaller than those of the tree's buffers, and a larger
# leaf puts its registers later than the tree's balance allows for. A group of registers that lie
# apart is split further, because the weak cell's edge slows down on long wires. The gate's own cell
# drives the first leaf, moved to its middle like every copy, so no gate is left clocked without a load.
set gate_master [$db findMaster sg13g2_lgcp_1]
set gate_report [open $::env(REPORTS_DIR)/clock_gates.rpt w]
foreach gate [$block getInsts] {
    if {[[$gate getMaster] getName] ne "sg13g2_lgcp_1" || [string match u_clock_mux/* [plain_name $gate]]} {
        continue
    }
    set gated [[$gate findITerm GCLK] getNet]
    set registers {}
    foreach iterm [$gated getITerms] {
        if {[$iterm isInputSignal]} {
            lappend registers $iterm
        }
    }
    set groups [expr {([llength $registers] + $gate_leaf_size - 1) / $gate_leaf_size}]
    set leaves {}
    foreach group [split_by_place $registers $groups] {
        lappend leaves {*}[split_by_span $group $::env(CTS_GATE_LEAF_SPAN)]
    }
    set index 0
    foreach group $leaves {
        if {$index == 0} {
            set copy $gate
            set net $gated
        } else {
            set copy [odb::dbInst_create $block $gate_master "[$gate getName]_leaf_$index"]
            [$copy findITerm GATE] connect [[$gate findITerm GATE] getNet]
            [$copy findITerm CLK] connect [[$gate findITerm CLK] getNet]
            set net [odb::dbNet_create $block "[$gated getName]_leaf_$index"]
            [$copy findITerm GCLK] connect $net
        }
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $net
        }
        set xs [lmap iterm $group { lindex [centre $iterm] 0 }]
        set ys [lmap iterm $group { lindex [centre $iterm] 1 }]
        $copy setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        $copy setPlacementStatus PLACED
        incr index
    }
    puts $gate_report [format "%-40s %4d registers %3d gates" [plain_name $gate] [llength $registers] [llength $leaves]]
}
close $gate_report
detailed_placement

# Trunk to the die centre
# Buffers of the largest size carry the root from the mux along the pins' height to the middle of
# the die, where the balanced tree starts.
set root_net [[[$block findInst {u_clock_mux\/u_root_or}] findITerm X] getNet]
set root_loads {}
foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend root_loads $iterm
    }
}
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set start_x [lindex [[$block findInst {u_clock_mux\/u_root_or}] getLocation] 0]
set trunk_count [expr {max(1, int(ceil(double($centre_x - $start_x) / ($::env(CTS_TRUNK_SPACING) * $dbu))))}]
set trunk_master [$db findMaster $::env(CTS_TRUNK_CELL)]
set net $root_net
for {set index 1} {$index <= $trunk_count} {incr index} {
    set buffer [odb::dbInst_create $block $trunk_master clock_trunk_buffer_$index]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block clock_trunk_$index]
    [$buffer findITerm X] connect $net
    $buffer setLocation [expr {$start_x + ($centre_x - $start_x) * $index / $trunk_count}] $root_y
    $buffer setPlacementStatus PLACED
}
set centre_net $net
foreach iterm $root_loads {
    $iterm disconnect
    $iterm connect $centre_net
}
detailed_placement
for {set index 1} {$index <= $trunk_count} {incr index} {
    set_dont_touch [get_cells clock_trunk_buffer_$index]
}

# Memory clock branches
# Each memory gets a branch of its own, taken off the trunk where the trunk passes closest to it and
# carried by trunk-sized buffers to a driver beside its clock pins. The branches start ahead of the
# registers' tree, so each memory clock comes early and is then delayed to its own target below.
# The mux's OR3 drives the first trunk buffer alone. In the first 2.0 tree two branches on its output
# slowed its edge to 0.57 ns and put 0.37 ns on every register.
set trunk_y [lindex [[$block findInst clock_trunk_buffer_1] getLocation] 1]
set taps {}
for {set index 1} {$index < $trunk_count} {incr index} {
    lappend taps [list [$block findNet clock_trunk_$index] \
        [lindex [[$block findInst clock_trunk_buffer_$index] getLocation] 0] \
        [lindex [[$block findInst clock_trunk_buffer_[expr {$index + 1}]] getLocation] 0]]
}
if {![llength $taps]} {
    set centre_x_trunk [lindex [[$block findInst clock_trunk_buffer_1] getLocation] 0]
    lappend taps [list $centre_net $centre_x_trunk $centre_x_trunk]
}

set memories {}
set memory_drivers {}
set branch_cells {}
set branch_spacing [expr {int($::env(CTS_TRUNK_SPACING) * $dbu)}]
set driver_offset [expr {int(15 * $dbu)}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lappend memories $inst
    set name [string map {/ _} [plain_name $inst]]
    set pin_boxes [lmap pin {A_CLK B_CLK} { [$inst findITerm $pin] getBBox }]
    set pin_x [expr {([[lindex $pin_boxes 0] xMin] + [[lindex $pin_boxes 1] xMax]) / 2}]
    set pin_y [[lindex $pin_boxes 0] yMin]
    set macro_box [$inst getBBox]
    if {$pin_y - [$macro_box yMin] < [$macro_box yMax] - $pin_y} {
        set end_y [expr {[$macro_box yMin] - $driver_offset}]
    } else {
        set end_y [expr {[$macro_box yMax] + $driver_offset}]
    }

    # Tap on the trunk span above or below the pins, or the nearest end of the first or last span
    set tap [lindex $taps end]
    if {$pin_x < [lindex $taps 0 1]} {
        set tap [lindex $taps 0]
    }
    foreach candidate $taps {
        lassign $candidate net from to
        if {$pin_x >= $from && $pin_x <= $to} {
            set tap $candidate
            break
        }
    }
    lassign $tap tap_net from to
    set start_branch_x [expr {min(max($pin_x, $from), $to)}]
    set start_branch_y [expr {$end_y < $trunk_y ? $trunk_y - $driver_offset : $trunk_y + $driver_offset}]

    # Buffers at equal steps along the path, up from the trunk and then across, the last beside the pins
    set rise [expr {abs($end_y - $start_branch_y)}]
    set run [expr {abs($pin_x - $start_branch_x)}]
    set stages [expr {max(1, int(ceil(double($rise + $run) / $branch_spacing)))}]
    set net $tap_net
    for {set stage 1} {$stage <= $stages} {incr stage} {
        set along [expr {double($rise + $run) * $stage / $stages}]
        if {$along <= $rise} {
            set x $start_branch_x
            set y [expr {$start_branch_y + ($end_y > $start_branch_y ? 1 : -1) * $along}]
        } else {
            set x [expr {$start_branch_x + ($pin_x > $start_branch_x ? 1 : -1) * ($along - $rise)}]
            set y $end_y
        }
        set buffer [odb::dbInst_create $block $trunk_master ${name}_clock_branch_$stage]
        [$buffer findITerm A] connect $net
        set net [odb::dbNet_create $block ${name}_clock_$stage]
        [$buffer findITerm X] connect $net
        $buffer setLocation [expr {int($x)}] [expr {int($y)}]
        $buffer setPlacementStatus PLACED
        lappend branch_cells ${name}_clock_branch_$stage
    }
    foreach pin {A_CLK B_CLK} {
        set iterm [$inst findITerm $pin]
        $iterm disconnect
        $iterm connect $net
    }
    dict set memory_drivers [plain_name $inst] [list $buffer [$tap_net getName] $stages]
}
detailed_placement

# Trees
# Leaves drive at most eight pins, the fanout limit of the cell library. The tree builder prices
# clock wires by set_wire_rc -clock; without a layer there, its balance disagrees with the timer
# by several hundred ps.
set_dont_use {
    sg13g2_dfrbp_* sg13g2_sdfrbp_* sg13g2_sdfbbp_* sg13g2_dlh* sg13g2_dll* sg13g2_dlygate*
    sg13g2_lgcp_* sg13g2_slgcp_* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_sighold
    sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
}
set_wire_rc -clock -layer $::env(CTS_TRUNK_LAYER)
estimate_parasitics -placement
clock_tree_synthesis \
    -clk_nets [list [$centre_net getName]] \
    -sink_clustering_size $leaf_size \
    -max_skew $::env(CTS_MAX_SKEW) \
    -apply_ndr none

# The small domains get trees of their own, sized by the tree builder for their own sinks and wires.
# Built with the core tree, the APB tree came out 0.07 ns later on the first 2.0 placement, and with
# buf_2 to buf_8 alone 0.19 ns later, because its 84 registers lie spread over about 950 x 770 um.
set apb_clock_net [[[$block findInst {u_apb\/u_clock_select\/u_cell}] findITerm X] getNet]
clock_tree_synthesis \
    -clk_nets [list [$apb_clock_net getName] clk_bx3 clk_bx2 scan_clk pclk] \
    -sink_clustering_size $leaf_size \
    -max_skew $::env(CTS_MAX_SKEW) \
    -apply_ndr none

# Clock ports
# The tree builder may leave a clock of a few registers with no tree at all, which leaves its port
# unbuffered; such a port gets one buffer after its pin.
foreach port {clk_bx3 clk_bx2 scan_clk pclk} {
    set net [[$block findBTerm $port] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [$iterm getInst]
        }
    }
    if {[llength $loads] == 1 && [regexp {^sg13g2_(buf|inv)_\d+$} [[[lindex $loads 0] getMaster] getName]]} {
        continue
    }
    set_dont_touch [insert_buffer -net $port -buffer_cell sg13g2_buf_16 -buffer_name ${port}_port -net_name ${port}_port]
}
detailed_placement

# Trunk and upper levels
# Every net of the core tree that drives only tree cells gets double spacing and the two top
# signal layers, so the trunk and the long runs lie on Metal5 along the die and on Metal4 across it.
proc tree_cell {inst} {
    regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName]
}

create_ndr -name clock_trunk -spacing *2
set trunk_nets {}
set level [list $root_net 0]
while {[llength $level]} {
    set next {}
    foreach {net inverted} $level {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads [$iterm getInst]
            }
        }
        set sinks 0
        foreach inst $loads {
            if {[tree_cell $inst]} {
                set output [[driver_of_inst $inst] getNet]
                lappend next $output [expr {$inverted ^ [string match sg13g2_inv_* [[$inst getMaster] getName]]}]
            } else {
                incr sinks
            }
        }
        if {!$sinks} {
            lappend trunk_nets $net
        }
    }
    set level $next
}
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
    set_net_routing -layers Metal4-Metal5 [get_nets [$net getName]]
}

# Timing with the trees
# Delay cells are free from here on, for hold.
set ::clock_tree_built 1
read_modes
set_dont_use {
    sg13g2_dfrbp_* sg13g2_sdfrbp_* sg13g2_sdfbbp_* sg13g2_dlh* sg13g2_dll*
    sg13g2_lgcp_* sg13g2_slgcp_* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_sighold
    sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
}
estimate_parasitics -placement

# Latest registers
# The tree builder pads the ungated registers up to the gated ones, whose gate copy adds a stage, with
# small cells, and overshoots on some branches. The smallest cell on the clock path of the latest
# register is sized up one step at a time, until no register arrives after CTS_INSERTION_AIM or that
# path has no cell left to size.
proc late_arrival {pin} {
    with_output_to_variable text [list report_arrival -scene func_fast_slow -digits 4 $pin]
    regexp {\(core_clk \^\) r [-0-9.]+:([0-9.]+)} $text -> late
    return $late
}

proc clock_path_cells {pin} {
    set cells {}
    while {1} {
        set net [get_nets -of_objects [get_pins $pin]]
        set driver [get_pins -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} {
            return $cells
        }
        set cell [get_cells -of_objects $driver]
        set master [get_property $cell ref_name]
        if {[regexp {^sg13g2_lgcp_1$} $master]} {
            set pin "[get_full_name $cell]/CLK"
        } elseif {[regexp {^sg13g2_(buf|inv)_\d+$} $master] && ![string match clock_trunk_buffer_* [get_full_name $cell]]} {
            lappend cells $cell
            set pin "[get_full_name $cell]/A"
        } else {
            return $cells
        }
    }
}

set size_report [open $::env(REPORTS_DIR)/clock_latest.rpt w]
set aim $::env(CTS_INSERTION_AIM)
set late_pins {}
set latest_start 0.0
dict for {pin late} [clock_arrivals func_fast_slow core_clk] {
    if {![string match *_CLK $pin]} {
        set latest_start [expr {max($latest_start, $late)}]
        if {$late > $aim - 0.05} {
            dict set late_pins $pin $late
        }
    }
}
set sized {}
while {[dict size $late_pins] && [llength $sized] < 100} {
    lassign [lsort -real -decreasing -stride 2 -index 1 $late_pins] latest late
    if {$late <= $aim} {
        break
    }
    set choice ""
    set smallest 99
    foreach cell [clock_path_cells $latest] {
        regexp {^(sg13g2_(?:buf|inv))_(\d+)$} [get_property $cell ref_name] -> family drive
        if {$drive < 16 && $drive < $smallest} {
            set choice $cell
            set smallest $drive
            set larger ${family}_[expr {$drive * 2}]
        }
    }
    if {$choice eq ""} {
        puts $size_report [format "%-60s %7.3f  no cell left to size" $latest $late]
        break
    }
    puts $size_report [format "%-60s %7.3f  %s to %s" $latest $late [get_full_name $choice] $larger]
    replace_cell $choice $larger
    lappend sized $choice
    estimate_parasitics -placement
    dict for {pin late} $late_pins {
        dict set late_pins $pin [late_arrival $pin]
    }
}
foreach cell $sized {
    set_dont_touch $cell
}
detailed_placement
estimate_parasitics -placement
set latest_end $latest_start
if {[dict size $late_pins]} {
    set latest_end [lindex [lsort -real -decreasing -stride 2 -index 1 $late_pins] 1]
}
puts $size_report [format "\n%d cells sized; latest register %.3f ns against the aim of %.3f ns, func_fast at the slow corner." \
    [llength $sized] $latest_end $aim]
close $size_report

# Memory clocks delayed to their lead
# Each memory's target lies the lead ahead of the mean clock of the registers that exchange data with
# it, so that its read data leaves early and its inputs keep their hold. Delay cells and buffers,
# largest first, fill the gap in front of the branch's last buffer without passing the target.
set register_arrivals [clock_arrivals func_fast_slow core_clk]
set latest_register 0.0
dict for {pin late} $register_arrivals {
    if {![string match *_CLK $pin]} {
        set latest_register [expr {max($latest_register, $late)}]
    }
}
set memory_report [open $::env(REPORTS_DIR)/memory_clocks.rpt w]
puts $memory_report [format "%-28s %-14s %6s %9s %8s %8s %8s %8s  %s" memory tap stages registers mean target before after "delay cells"]
dict for {memory driver_entry} $memory_drivers {
    lassign $driver_entry driver tap stages
    set inputs {}
    foreach pin [get_pins -filter "direction == input" $memory/*] {
        if {![string match *_CLK [get_full_name $pin]]} {
            lappend inputs $pin
        }
    }
    set partners {}
    foreach pin [concat [get_fanin -to $inputs -flat -startpoints_only] \
                        [get_fanout -from [get_pins -filter "direction == output" $memory/*] -flat -endpoints_only]] {
        if {[catch {get_cells -of_objects $pin} cell] || $cell eq ""} {
            continue
        }
        set clock_pin "[get_full_name $cell]/CLK"
        if {[dict exists $register_arrivals $clock_pin]} {
            dict set partners $clock_pin [dict get $register_arrivals $clock_pin]
        }
    }
    if {![dict size $partners]} {
        error "no registers exchange data with $memory"
    }
    set partner_mean [mean [dict values $partners]]
    # The spread over all sinks, memories included, must stay within the skew limit.
    set floor [expr {$latest_register - $::env(CTS_MEMORY_SPREAD)}]
    set target [expr {max($partner_mean - $::env(CTS_MEMORY_LEAD), $floor)}]
    set memory_pin $memory/A_CLK
    set driver_input [get_pins "[plain_name $driver]/A"]
    set start [late_arrival $memory_pin]
    set delays {}
    set delay_cells {}
    foreach master $::env(CTS_MEMORY_DELAY_CELLS) {
        while {1} {
            set count [llength $delays]
            set cell [insert_buffer -buffer_cell $master -load_pins $driver_input \
                -buffer_name [string map {/ _} $memory]_clock_delay_$count -net_name [string map {/ _} $memory]_clock_delayed_$count]
            estimate_parasitics -placement
            if {[late_arrival $memory_pin] <= $target} {
                lappend delays $master
                lappend delay_cells $cell
                continue
            }
            # One step too far: the cell comes out again and a smaller one is tried.
            set name [get_full_name $cell]
            remove_buffers $cell
            if {[llength [get_cells -quiet $name]]} {
                error "delay cell $name of $memory not removed"
            }
            estimate_parasitics -placement
            break
        }
    }
    while {[late_arrival $memory_pin] < $floor} {
        set count [llength $delays]
        set master [lindex $::env(CTS_MEMORY_DELAY_CELLS) end]
        lappend delay_cells [insert_buffer -buffer_cell $master -load_pins $driver_input \
            -buffer_name [string map {/ _} $memory]_clock_delay_$count -net_name [string map {/ _} $memory]_clock_delayed_$count]
        lappend delays $master
        estimate_parasitics -placement
    }
    foreach cell $delay_cells {
        set_dont_touch $cell
    }
    puts $memory_report [format "%-28s %-14s %6d %9d %8.3f %8.3f %8.3f %8.3f  %s" $memory $tap $stages \
        [dict size $partners] $partner_mean $target $start [late_arrival $memory_pin] [join $delays]]
}
puts $memory_report [format "\nLatest register %.3f ns. Late arrivals in ns at the memory's A_CLK and at the clock pins of the registers that drive its inputs or take its outputs, func_fast at the slow corner." $latest_register]
close $memory_report
foreach cell $branch_cells {
    set_dont_touch [get_cells $cell]
}
detailed_placement
estimate_parasitics -placement

# Scan clock into the APB clock select
# In shift both trees run on the scan clock, and the functional paths between the APB and the core
# registers are still timed, so the scan clock reaches the APB clock select later by as much as the
# core tree is longer than the APB tree.
set select_pin [get_pins u_apb/u_clock_select/u_cell/A1]
set delay_count 0
while {1} {
    set core_mean [mean [dict values [clock_arrivals scan_shift_slow core_clk]]]
    set apb_mean [mean [dict values [clock_arrivals scan_shift_slow scan_clk]]]
    if {$core_mean - $apb_mean < $::env(CTS_BALANCE_STEP)} {
        break
    }
    set cell [insert_buffer -buffer_cell $::env(CTS_BALANCE_CELL) -load_pins $select_pin \
        -buffer_name scan_clock_delay_$delay_count -net_name scan_clock_delayed_$delay_count]
    set_dont_touch $cell
    incr delay_count
    estimate_parasitics -placement
}
detailed_placement
estimate_parasitics -placement
report_clock_trees $::env(REPORTS_DIR)/clock_tree.rpt {core_clk pclk scan_clk}

# Repair
# CLOCK_TREE_REPAIR = 0 leaves the misses in, for a trial of the post-route ECO stage.
add_memory_hold_margin $::env(MEMORY_HOLD_MARGIN)
if {$::env(CLOCK_TREE_REPAIR)} {
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
}
detailed_placement
check_placement
estimate_parasitics -placement

report_clock_trees $::env(REPORTS_DIR)/clock_tree_repaired.rpt {core_clk pclk scan_clk}
set report $::env(REPORTS_DIR)/clock_tree.timing.rpt
report_worst_slack -max -digits 3 > $report
report_worst_slack -min -digits 3 >> $report
report_tns -max -digits 3 >> $report
report_checks -path_delay max -group_path_count 10 -format end -digits 3 >> $report
report_checks -path_delay min -group_path_count 10 -format end -digits 3 >> $report
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 3 > $::env(REPORTS_DIR)/clock_tree.paths.rpt
report_design_area > $::env(REPORTS_DIR)/clock_tree.area.rpt

write_db $::env(RESULTS_DIR)/7_clock_tree.odb
write_def $::env(RESULTS_DIR)/7_clock_tree.def
