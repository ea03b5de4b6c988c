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

# Array clock gates as leaf drivers
# Each array's gate is copied until every copy drives one small leaf of registers, placed in its
# middle, so the gates sit at the bottom of the tree and their enables reach them late. The gate
# cell comes in one weak size only, so its leaves are smaller than those of the tree's buffers.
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
    set index 0
    foreach group [split_by_place $registers $groups] {
        if {$index == 0} {
            set copy $gate
            set net $gated
        } else {
            set copy [odb::dbInst_create $block $gate_master "[$gate getName]_leaf_$index"]
            [$copy findITerm GATE] connect [[$gate findITerm GATE] getNet]
            [$copy findITerm CLK] connect [[$gate findITerm CLK] getNet]
            set net [odb::dbNet_create $block "[$gated getName]_leaf_$index"]
            [$copy findITerm GCLK] connect $net
            foreach iterm $group {
                $iterm disconnect
                $iterm connect $net
            }
        }
        set xs [lmap iterm $group { lindex [centre $iterm] 0 }]
        set ys [lmap iterm $group { lindex [centre $iterm] 1 }]
        $copy setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        $copy setPlacementStatus PLACED
        incr index
    }
    puts $gate_report [format "%-40s %4d registers %3d gates" [plain_name $gate] [llength $registers] $groups]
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

# Memory clock branch
# The memories' clock pins leave the registers' tree for a branch of their own, fed from the trunk
# one buffer ahead of the tree's root, so that their clock can come early.
set memories {}
set memory_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend memories $inst
        lappend memory_clock_pins {*}[get_pins "[plain_name $inst]/?_CLK"]
    }
}
set last_trunk [$block findInst clock_trunk_buffer_$trunk_count]
set memory_root [odb::dbInst_create $block $trunk_master memory_clock_root]
[$memory_root findITerm A] connect [[$last_trunk findITerm A] getNet]
set memory_clock_net [odb::dbNet_create $block memory_clock]
[$memory_root findITerm X] connect $memory_clock_net
lassign [$last_trunk getLocation] last_x last_y
$memory_root setLocation $last_x [expr {$last_y + int(10 * $dbu)}]
$memory_root setPlacementStatus PLACED
foreach memory $memories {
    foreach name {A_CLK B_CLK} {
        set iterm [$memory findITerm $name]
        $iterm disconnect
        $iterm connect $memory_clock_net
    }
}
detailed_placement
set_dont_touch [get_cells memory_clock_root]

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
set apb_clock_net [[[$block findInst {u_apb\/u_clock_select\/u_cell}] findITerm X] getNet]
clock_tree_synthesis \
    -clk_nets [list [$centre_net getName] memory_clock [$apb_clock_net getName] clk_bx3 clk_bx2 scan_clk pclk] \
    -sink_clustering_size $leaf_size \
    -max_skew $::env(CTS_MAX_SKEW) \
    -apply_ndr none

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

# Memory clocks padded to their lead
# Each memory clock pin gets buffers in front of it until its clock arrives no more than the lead
# ahead of the flops' mean.
proc late_arrival {pin} {
    with_output_to_variable text [list report_arrival -scene func_fast_slow -digits 4 $pin]
    regexp {\(core_clk \^\) r [-0-9.]+:([0-9.]+)} $text -> late
    return $late
}

set memory_pin_names [lmap pin $memory_clock_pins { get_full_name $pin }]
set flop_arrivals {}
foreach {pin late} [clock_arrivals func_fast_slow core_clk] {
    if {$pin ni $memory_pin_names} {
        lappend flop_arrivals $late
    }
}
set memory_target [expr {[mean $flop_arrivals] - $::env(CTS_MEMORY_LEAD)}]
set memory_report [open $::env(REPORTS_DIR)/memory_clocks.rpt w]
puts $memory_report [format "flop mean %.3f ns, memory target %.3f ns, func_fast at the slow corner" [mean $flop_arrivals] $memory_target]
foreach pin $memory_clock_pins {
    set name [get_full_name $pin]
    set start [late_arrival $pin]
    set pads 0
    while {[late_arrival $pin] < $memory_target - $::env(CTS_MEMORY_PAD_STEP)} {
        set cell [insert_buffer -buffer_cell $::env(CTS_MEMORY_PAD_CELL) -load_pins $pin \
            -buffer_name [string map {/ _} $name]_pad_$pads -net_name [string map {/ _} $name]_padded_$pads]
        set_dont_touch $cell
        incr pads
        estimate_parasitics -placement
    }
    puts $memory_report [format "%-36s %.3f ns before, %.3f ns after %d buffers" $name $start [late_arrival $pin] $pads]
}
close $memory_report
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
add_memory_hold_margin $::env(MEMORY_HOLD_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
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
