# Timing-driven placement at the slow corner
source flow/read_libraries.tcl

read_db $::env(RESULTS_DIR)/4_pdn.odb
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Cells that repair may use
# Delay cells wait for hold repair after the clock tree; flops keep the one-output kind of synthesis.
set_dont_use {
    sg13g2_dfrbp_* sg13g2_sdfrbp_* sg13g2_sdfbbp_* sg13g2_dlh* sg13g2_dll* sg13g2_dlygate*
    sg13g2_lgcp_* sg13g2_slgcp_* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_sighold
    sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
}

# The register read and offset select multiplexers form dense clouds of AOI cells; routability
# mode spreads them where the first routes crowd.
global_placement -timing_driven -routability_driven -virtual_cts -density $::env(PLACE_DENSITY)

# Spare cells
# Groups of spare gates for later metal-only fixes are spread over the logic in proportion to its
# area. Every input is tied to a tie cell of its own group, no output is connected, and the flops
# keep their clock tied low and their reset high, so that neither the tree nor the chains take them.
set db [ord::get_db]
set block [ord::get_db_block]
set core [$block getCoreArea]
set bin_columns $::env(SPARE_BIN_COLUMNS)
set bin_rows $::env(SPARE_BIN_ROWS)
set bin_width [expr {double([$core dx]) / $bin_columns}]
set bin_height [expr {double([$core dy]) / $bin_rows}]

proc cell_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set bin_cells {}
set bin_area {}
set logic_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
    }
    lassign [cell_centre $inst] x y
    set column [expr {min($bin_columns - 1, int(($x - [$core xMin]) / $bin_width))}]
    set row [expr {min($bin_rows - 1, int(($y - [$core yMin]) / $bin_height))}]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    dict lappend bin_cells "$column $row" $inst
    dict incr bin_area "$column $row" [expr {int($area)}]
    set logic_area [expr {$logic_area + $area}]
}

# Groups per bin by the largest remainder of each bin's share
set group_count $::env(SPARE_GROUPS)
set shares {}
set given 0
dict for {bin area} $bin_area {
    set share [expr {$group_count * $area / $logic_area}]
    dict set bin_groups $bin [expr {int($share)}]
    incr given [expr {int($share)}]
    lappend shares [list $bin [expr {$share - int($share)}]]
}
foreach entry [lrange [lsort -real -decreasing -index 1 $shares] 0 [expr {$group_count - $given - 1}]] {
    dict incr bin_groups [lindex $entry 0]
}

# Each group sits at the centre of its share of the bin's cells.
proc split_cells {cells parts} {
    if {$parts == 1} {
        return [list $cells]
    }
    set points [lmap inst $cells { concat $inst [cell_centre $inst] }]
    set points [lsort -integer -index 1 $points]
    set first_parts [expr {$parts / 2}]
    set first_count [expr {int(round(double([llength $points]) * $first_parts / $parts))}]
    set first [lmap point [lrange $points 0 [expr {$first_count - 1}]] { lindex $point 0 }]
    set second [lmap point [lrange $points $first_count end] { lindex $point 0 }]
    concat [split_cells $first $first_parts] [split_cells $second [expr {$parts - $first_parts}]]
}

set spare_gates {
    inv sg13g2_inv_2 4
    nand sg13g2_nand2_2 2
    nor sg13g2_nor2_2 2
    aoi sg13g2_a21oi_2 1
    oai sg13g2_o21ai_1 1
    mux sg13g2_mux2_2 1
}
set tie_fanout 8
set spare_insts {}
set group 0
foreach bin [lsort -dictionary [dict keys $bin_groups]] {
    set parts [dict get $bin_groups $bin]
    if {$parts == 0} {
        continue
    }
    foreach cells [split_cells [dict get $bin_cells $bin] $parts] {
        set xs [lmap inst $cells { lindex [cell_centre $inst] 0 }]
        set ys [lmap inst $cells { lindex [cell_centre $inst] 1 }]
        set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        set members {}
        set low_pins {}
        set high_pins {}
        foreach {kind master_name count} $spare_gates {
            for {set index 0} {$index < $count} {incr index} {
                set inst [odb::dbInst_create $block [$db findMaster $master_name] spare_${group}_${kind}_$index]
                lappend members $inst
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} {
                        lappend low_pins $iterm
                    }
                }
            }
        }
        if {$group % $::env(SPARE_FLOP_EVERY) == 0} {
            set flop [odb::dbInst_create $block [$db findMaster sg13g2_sdfrbpq_1] spare_${group}_flop]
            lappend members $flop
            foreach name {D SCD SCE CLK} {
                lappend low_pins [$flop findITerm $name]
            }
            lappend high_pins [$flop findITerm RESET_B]
        }
        set ties 0
        for {set first 0} {$first < [llength $low_pins]} {incr first $tie_fanout} {
            set tie [odb::dbInst_create $block [$db findMaster sg13g2_tielo] spare_${group}_low_$ties]
            set net [odb::dbNet_create $block spare_${group}_zero_$ties]
            [$tie findITerm L_LO] connect $net
            foreach iterm [lrange $low_pins $first [expr {$first + $tie_fanout - 1}]] {
                $iterm connect $net
            }
            lappend members $tie
            incr ties
        }
        if {[llength $high_pins]} {
            set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] spare_${group}_high]
            set net [odb::dbNet_create $block spare_${group}_one]
            [$tie findITerm L_HI] connect $net
            foreach iterm $high_pins {
                $iterm connect $net
            }
            lappend members $tie
        }
        foreach inst $members {
            $inst setLocation [expr {int($x)}] [expr {int($y)}]
            $inst setPlacementStatus PLACED
            lappend spare_insts $inst
        }
        incr group
    }
}

# Repair may neither size nor remove the spare gates and their ties; the flops stay free for the
# tree builder, which stops on a flop under dont_touch.
set spare_area 0.0
foreach inst $spare_insts {
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight]}]
    if {![$master isSequential]} {
        $inst setDoNotTouch 1
    }
}
foreach net [$block getNets] {
    if {[string match spare_* [$net getName]]} {
        $net setDoNotTouch 1
    }
}
set dbu [$block getDbUnitsPerMicron]
set spare_report [open $::env(REPORTS_DIR)/spares.rpt w]
puts $spare_report [format "%d groups, %d cells, %.1f um2 of spares against %.1f um2 of logic (%.2f%%)" \
    $group [llength $spare_insts] [expr {$spare_area / $dbu / $dbu}] [expr {$logic_area / $dbu / $dbu}] \
    [expr {100.0 * $spare_area / $logic_area}]]
set counts {}
foreach inst $spare_insts {
    dict incr counts [[$inst getMaster] getName]
}
dict for {name count} $counts {
    puts $spare_report [format "%-20s %4d" $name $count]
}
close $spare_report

estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement
improve_placement
check_placement

estimate_parasitics -placement
report_worst_slack -max -digits 3 > $::env(REPORTS_DIR)/place.wns.rpt
report_tns -max -digits 3 >> $::env(REPORTS_DIR)/place.wns.rpt
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew capacitance fanout} -digits 3 > $::env(REPORTS_DIR)/place.paths.rpt
report_checks -path_delay max -format end -group_path_count 200 -digits 3 > $::env(REPORTS_DIR)/place.ends.rpt
report_design_area > $::env(REPORTS_DIR)/place.area.rpt
report_cell_usage -verbose >> $::env(REPORTS_DIR)/place.area.rpt

write_db $::env(RESULTS_DIR)/5_place.odb
write_def $::env(RESULTS_DIR)/5_place.def
write_verilog $::env(RESULTS_DIR)/5_place.v
