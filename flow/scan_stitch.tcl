# Scan chains stitched by location on the placed design
source flow/read_libraries.tcl

read_db $::env(RESULTS_DIR)/5_place.odb
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc plain_name {object} {
    string map {\\ ""} [$object getName]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc driver_of_inst {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Clock root of a register, back through buffers and clock gates
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {1} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            error "no driver on the clock of [plain_name $inst]"
        }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[string match sg13g2_buf_* $master]} {
            set net [[$cell findITerm A] getNet]
        } elseif {[string match sg13g2_*lgcp_* $master]} {
            set net [[$cell findITerm CLK] getNet]
        } else {
            return [plain_name $cell]
        }
    }
}

# Registers by domain
# The spare flops stay off the chains.
set domains {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]] && ![string match spare_* [plain_name $inst]]} {
        dict lappend domains [clock_root $inst] $inst
    }
}
set core_root u_clock_mux/u_root_or
set apb_root u_apb/u_clock_select/u_cell
if {[lsort [dict keys $domains]] ne [lsort [list $core_root $apb_root]]} {
    error "scan registers on clocks [dict keys $domains]"
}

# Chains per domain
# The APB registers are few, so they take as many chains as their share of all registers asks,
# at least one, and the core registers share the others equally.
set chain_count $::env(SCAN_CHAINS)
set apb_registers [dict get $domains $apb_root]
set core_registers [dict get $domains $core_root]
set register_count [expr {[llength $apb_registers] + [llength $core_registers]}]
set apb_chains [expr {max(1, int(round(double($chain_count) * [llength $apb_registers] / $register_count)))}]
set core_chains [expr {$chain_count - $apb_chains}]

# Serpentine through one column of registers, northward or southward. Rows hold about as many
# registers as make their spacing across the column equal to the rows' pitch.
proc serpentine {registers direction} {
    if {[llength $registers] == 0} {
        return {}
    }
    set points [lmap inst $registers { concat $inst [centre $inst] }]
    set xs [lmap point $points { lindex $point 1 }]
    set ys [lmap point $points { lindex $point 2 }]
    set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
    set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
    set per_row [expr {max(1, int(round(sqrt(double($width) * [llength $points] / $height))))}]
    set points [lsort -integer -index 2 -[expr {$direction eq "north" ? "increasing" : "decreasing"}] $points]
    set order {}
    set eastward 1
    for {set first 0} {$first < [llength $points]} {incr first $per_row} {
        set row [lrange $points $first [expr {$first + $per_row - 1}]]
        set row [lsort -integer -index 1 -[expr {$eastward ? "increasing" : "decreasing"}] $row]
        lappend order {*}[lmap point $row { lindex $point 0 }]
        set eastward [expr {!$eastward}]
    }
    return $order
}

# Each chain takes a strip of the die from west to east, runs north along its west half and
# back south along its east half, so that both of its ends lie at the south edge near the pins.
proc strip_chains {registers count} {
    set points [lsort -integer -index 1 [lmap inst $registers { concat $inst [centre $inst] }]]
    set chains {}
    for {set index 0} {$index < $count} {incr index} {
        set first [expr {$index * [llength $points] / $count}]
        set last [expr {($index + 1) * [llength $points] / $count - 1}]
        set strip [lrange $points $first $last]
        set half [expr {[llength $strip] / 2}]
        set west [lmap point [lrange $strip 0 [expr {$half - 1}]] { lindex $point 0 }]
        set east [lmap point [lrange $strip $half end] { lindex $point 0 }]
        lappend chains [concat [serpentine $west north] [serpentine $east south]]
    }
    return $chains
}

set chains [concat [strip_chains $core_registers $core_chains] [strip_chains $apb_registers $apb_chains]]

# A synchronizer's last stage follows its first stage directly, so that the first stage feeds
# only the last in every mode and no chain ends on it.
proc last_stage_of {first} {
    set wanted "[regsub {stage_first.*$} [plain_name $first] stage_last]*"
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $wanted [plain_name $inst]]} {
            return $inst
        }
    }
    error "no last stage beside [plain_name $first]"
}

set first_stages {}
foreach inst [concat {*}$chains] {
    if {[string match */stage_first* [plain_name $inst]]} {
        lappend first_stages $inst
    }
}
foreach first $first_stages {
    set last [last_stage_of $first]
    set chains [lmap chain $chains { lsearch -all -inline -not -exact $chain $last }]
    set chains [lmap chain $chains {
        set at [lsearch -exact $chain $first]
        expr {$at < 0 ? $chain : [linsert $chain [expr {$at + 1}] $last]}
    }]
}

# Ports by position along the south edge
proc port_x {name} {
    set box [lindex [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBoxes] 0]
    expr {([$box xMin] + [$box xMax]) / 2}
}

set pin_pairs [lsort -integer -index 1 [lmap index [lsearch -all [lrepeat $chain_count x] x] {
    list $index [expr {[port_x "scan_in\[$index\]"] + [port_x "scan_out\[$index\]"]}]
}]]
set chain_places [lsort -integer -index 1 [lmap chain $chains {
    list $chain [expr {[tcl::mathop::+ {*}[lmap inst $chain { lindex [centre $inst] 0 }]] / [llength $chain]}]
}]]

# Stitching
set buffer_master [$db findMaster sg13g2_buf_2]
set gate_master [$db findMaster sg13g2_and2_1]
set test_mode_net [[$block findBTerm test_mode] getNet]
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
set order [open $::env(REPORTS_DIR)/scan_chains.txt w]
foreach pair $pin_pairs place $chain_places {
    set index [lindex $pair 0]
    set chain [lindex $place 0]

    set input_net [$block findNet "scan_in\[$index\]"]
    set input_buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$index"]
    set chain_net [odb::dbNet_create $block "scan_chain_${index}_in"]
    [$input_buffer findITerm A] connect $input_net
    [$input_buffer findITerm X] connect $chain_net
    set box [lindex [[lindex [[$block findBTerm "scan_in\[$index\]"] getBPins] 0] getBoxes] 0]
    $input_buffer setLocation [$box xMin] [expr {[$box yMax] + 2 * $dbu}]
    $input_buffer setPlacementStatus PLACED

    set previous $chain_net
    foreach inst $chain {
        set scan_data [$inst findITerm SCD]
        $scan_data disconnect
        $scan_data connect $previous
        set output [$inst findITerm Q]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block "[plain_name $inst]_scan_q"]
        }
        set previous [$output getNet]
    }

    # The output buffer of synthesis stays; it took a tie cell's value until now.
    set output_driver [driver_of [[$block findBTerm "scan_out\[$index\]"] getNet]]
    set output_buffer [$output_driver getInst]
    if {![string match sg13g2_buf_* [[$output_buffer getMaster] getName]]} {
        error "scan_out\[$index\] is driven by [[$output_buffer getMaster] getName]"
    }
    # Outside test mode each scan output stays low, as the interface says, whatever the chain's
    # last register holds; some chains end on memory capture registers that have no reset.
    set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$index"]
    set gated_net [odb::dbNet_create $block "scan_chain_${index}_out"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $test_mode_net
    [$gate findITerm X] connect $gated_net
    $gate setLocation {*}[$output_buffer getLocation]
    $gate setPlacementStatus PLACED
    [$output_buffer findITerm A] disconnect
    [$output_buffer findITerm A] connect $gated_net

    puts $report [format "chain %2d  %5d registers  %-5s  first %s  last %s" $index [llength $chain] \
        [expr {[lsearch -exact $apb_registers [lindex $chain 0]] >= 0 ? "pclk" : "core"}] \
        [plain_name [lindex $chain 0]] [plain_name [lindex $chain end]]]
    foreach inst $chain {
        puts $order "$index [plain_name $inst]"
    }
}
close $report
close $order

# Tie cells and buffers that fed the scan outputs
set removed 1
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^sg13g2_(buf|inv|tiehi|tielo)} $master] || [string match spare_* [plain_name $inst]]} {
            continue
        }
        set net [[driver_of_inst $inst] getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
            continue
        }
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
        set removed 1
    }
}
foreach net [$block getNets] {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 && ![$net isSpecial]} {
        odb::dbNet_destroy $net
    }
}

# The scan enable is held by case analysis in every mode, so its tree is repaired with the ports.
detailed_placement
estimate_parasitics -placement
repair_design -case_ports
detailed_placement
check_placement

estimate_parasitics -placement
report_worst_slack -max -digits 3 > $::env(REPORTS_DIR)/stitch.wns.rpt
report_tns -max -digits 3 >> $::env(REPORTS_DIR)/stitch.wns.rpt
report_design_area >> $::env(REPORTS_DIR)/stitch.wns.rpt

write_db $::env(RESULTS_DIR)/6_stitch.odb
write_def $::env(RESULTS_DIR)/6_stitch.def
write_verilog $::env(RESULTS_DIR)/6_stitch.v
