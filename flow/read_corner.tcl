# One corner's libraries, the final database and its parasitics; the caller sets corner and spef
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# One corner a session: with two loaded, the fast view takes the slow clock-to-output.
set memory_corner [dict get {slow_1p08V_125C slow_1p08V_125C fast_1p32V_m40C fast_1p32V_m55C} $corner]
read_liberty $platform/lib/sg13g2_stdcell_$corner.lib
read_liberty $sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_$memory_corner.lib
read_liberty $sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_$memory_corner.lib

read_db $::env(RESULTS_DIR)/10_eco.odb
read_spef $spef

# The ports are left undriven, because the chip's own drivers are timed at the top and the
# model would otherwise count the SDC's buffer into every arc a second time.
proc read_sdc_undriven {file} {
    rename set_driving_cell sdc_set_driving_cell
    proc ::set_driving_cell {args} {}
    set ::clock_tree_built 1
    uplevel #0 [list read_sdc $file]
    rename set_driving_cell {}
    rename sdc_set_driving_cell set_driving_cell
}
