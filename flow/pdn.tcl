# Power grid
source flow/read_libraries.tcl

read_db $::env(RESULTS_DIR)/3_scan.odb

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*u_ram.*} -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern {.*u_ram.*} -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern {.*u_ram.*} -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core: rails on Metal1 and TopMetal1 straps, which carry the block's pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch $::env(PDN_STRAP_PITCH) -offset $::env(PDN_STRAP_OFFSET)
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Memories: their supply pins run upright on Metal4 near the pin edge, so Metal5 straps cross
# them closely enough that the short VDD! segments meet at least two.
define_pdn_grid -name memories -macro -cells {RM_IHPSG13_2P_.*} -grid_over_boundary
add_pdn_stripe -grid memories -layer Metal5 -width 2.0 -pitch 15.0 -offset 5.0
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}

pdngen

foreach net {VDD VSS} {
    check_power_grid -net $net
}

write_db $::env(RESULTS_DIR)/4_pdn.odb
write_def $::env(RESULTS_DIR)/4_pdn.def
