# Detailed routing, antennas and fill
source flow/read_libraries.tcl

read_db $::env(RESULTS_DIR)/8_global_route.odb
source flow/read_scenes.tcl
set ::clock_tree_built 1
read_modes
source $platform/setRC.tcl
set_extraction_rules_file $platform/rcx_patterns.rules
set_dont_use {
    sg13g2_dfrbp_* sg13g2_sdfrbp_* sg13g2_sdfbbp_* sg13g2_dlh* sg13g2_dll*
    sg13g2_lgcp_* sg13g2_slgcp_* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_sighold
    sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
}
add_memory_hold_margin $::env(MEMORY_HOLD_MARGIN)

detailed_route -output_drc $::env(REPORTS_DIR)/route_drc.rpt -verbose 1

# Antennas left after the router's own cure get diodes and another route.
set antenna_rounds 0
while {[check_antennas -report_file $::env(REPORTS_DIR)/antenna.rpt] > 0 && $antenna_rounds < 3} {
    repair_antennas sg13g2_antennanp -ratio_margin $::env(ANTENNA_MARGIN)
    detailed_placement
    detailed_route -output_drc $::env(REPORTS_DIR)/route_drc.rpt -verbose 1
    incr antenna_rounds
}

# Fill
# Plain fill cells only: the decap cells of this library break Metal1 spacing (M1.b).
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement
detailed_route -check_only -output_drc $::env(REPORTS_DIR)/route_drc.rpt
set channel [open $::env(REPORTS_DIR)/route_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $channel]]
close $channel

write_db $::env(RESULTS_DIR)/9_route.odb

set summary [open $::env(REPORTS_DIR)/route.summary.rpt w]
puts $summary "router violations $violations"
puts $summary "antenna violations [check_antennas]"
puts $summary "antenna rounds $antenna_rounds"
close $summary
