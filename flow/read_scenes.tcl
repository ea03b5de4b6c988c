# Every mode at the slow and the fast corner, as sign-off times them
set slow_libraries [list \
    $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
    $sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib]
set fast_libraries [list \
    $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib \
    $sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib]
foreach library $fast_libraries {
    read_liberty $library
}

set modes {func_fast func_slow scan_shift}

proc read_modes {} {
    foreach mode $::modes {
        read_sdc -mode $mode constraints/tsf_slice_$mode.sdc
    }
}

read_modes
foreach mode $modes {
    define_scene ${mode}_slow -mode $mode -liberty $slow_libraries
    define_scene ${mode}_fast -mode $mode -liberty $fast_libraries
}

# The memories' inputs get more hold margin than the flops, in the flow alone.
proc add_memory_hold_margin {margin} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend pins {*}[get_pins "[string map {\\ ""} [$inst getName]]/?_CLK"]
        }
    }
    foreach mode $::modes {
        set_mode $mode
        set_clock_uncertainty -hold [expr {0.05 + $margin}] $pins
    }
}
