# Global routing, then repair on the routes in every mode at both corners
source flow/read_libraries.tcl

read_db $::env(RESULTS_DIR)/7_clock_tree.odb
source flow/read_scenes.tcl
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

# Capacity
# Metal2 and Metal3 carry the cells' pins and most short nets, so they keep the largest share in
# hand for detailed routing. Metal5 also carries the memories' supply straps.
set_global_routing_layer_adjustment Metal2 $::env(GRT_ADJUSTMENT_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(GRT_ADJUSTMENT_METAL3)
set_global_routing_layer_adjustment Metal4-Metal5 $::env(GRT_ADJUSTMENT_UPPER)

file delete -force $::env(REPORTS_DIR)/congestion.rpt
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt -congestion_iterations 100 -verbose

# Repair on the routes
estimate_parasitics -global_routing
report_worst_slack -max -digits 3 > $::env(REPORTS_DIR)/global_route.before.rpt
report_worst_slack -min -digits 3 >> $::env(REPORTS_DIR)/global_route.before.rpt

# GLOBAL_ROUTE_REPAIR = 0 leaves the misses in, for a trial of the post-route ECO stage.
if {$::env(GLOBAL_ROUTE_REPAIR)} {
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
    detailed_placement
    check_placement
    global_route -end_incremental
}

# Antennas found on the routes get diodes before detailed routing.
repair_antennas sg13g2_antennanp -ratio_margin $::env(ANTENNA_MARGIN)
check_placement

estimate_parasitics -global_routing
set report $::env(REPORTS_DIR)/global_route.timing.rpt
report_worst_slack -max -digits 3 > $report
report_worst_slack -min -digits 3 >> $report
report_tns -max -digits 3 >> $report
report_checks -path_delay max -group_path_count 10 -format end -digits 3 >> $report
report_checks -path_delay min -group_path_count 10 -format end -digits 3 >> $report
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 3 > $::env(REPORTS_DIR)/global_route.paths.rpt
report_design_area > $::env(REPORTS_DIR)/global_route.area.rpt

write_db $::env(RESULTS_DIR)/8_global_route.odb
write_def $::env(RESULTS_DIR)/8_global_route.def
