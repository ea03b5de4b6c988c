# Worst read setup slack and input hold slack at each memory, in one mode at one corner of a routed layout
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set corner $::env(MEMORY_TIMING_CORNER)
set memory_corner [dict get {slow_1p08V_125C slow_1p08V_125C fast_1p32V_m40C fast_1p32V_m55C} $corner]

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
read_lef $sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
read_liberty $platform/lib/sg13g2_stdcell_$corner.lib
read_liberty $sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_$memory_corner.lib
read_liberty $sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_$memory_corner.lib
set_thread_count 4

read_def $::env(MEMORY_TIMING_DEF)
set ::clock_tree_built 1
read_sdc $::env(MEMORY_TIMING_SDC)
read_spef $::env(MEMORY_TIMING_SPEF)

proc worst_slack {args} {
    set paths [find_timing_paths {*}$args -group_path_count 1]
    if {![llength $paths]} {
        return "none"
    }
    format %.3f [get_property [lindex $paths 0] slack]
}

foreach inst [get_cells -hierarchical *] {
    if {![string match RM_IHPSG13_* [get_property $inst ref_name]]} {
        continue
    }
    set name [get_full_name $inst]
    set inputs {}
    foreach pin [get_pins -filter "direction == input" $name/*] {
        if {![string match *_CLK [get_full_name $pin]]} {
            lappend inputs $pin
        }
    }
    set read [worst_slack -path_delay max -from [get_pins $name/?_CLK]]
    set input_setup [worst_slack -path_delay max -to $inputs]
    set input_hold [worst_slack -path_delay min -to $inputs]
    puts "MEMORY $name read_setup $read input_setup $input_setup input_hold $input_hold"
}
puts "MEMORY DONE"
