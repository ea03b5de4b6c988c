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
