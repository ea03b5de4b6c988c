# Worst setup and hold slack of the paths at each data port, for one SDC at one corner
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set corner $::env(SLACK_CORNER)
set_thread_count $::env(THREADS)

set memory_corner [dict get {slow_1p08V_125C slow_1p08V_125C fast_1p32V_m40C fast_1p32V_m55C} $corner]
read_liberty $platform/lib/sg13g2_stdcell_$corner.lib
read_liberty $sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_$memory_corner.lib
read_liberty $sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_$memory_corner.lib

read_db $::env(RESULTS_DIR)/10_eco.odb
read_spef $::env(SLACK_SPEF)

# The working SDC measures its port budgets on the built tree; a hand-off SDC reads nothing of this.
set ::clock_tree_built 1
read_sdc $::env(SLACK_SDC)

# The output loads need the parasitics read again.
read_spef $::env(SLACK_SPEF)

# One path group for each data port
set ports {}
foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    group_path -name "in $name" -from $port
    lappend ports "in $name"
}
foreach port [all_outputs] {
    set name [get_full_name $port]
    group_path -name "out $name" -to $port
    lappend ports "out $name"
}

set worst {}
foreach path_end [find_timing_paths -path_delay min_max -group_path_count 1 -endpoint_path_count 1] {
    set side [dict get {max setup min hold} [$path_end min_max]]
    dict set worst $side [$path_end path_group_name] [get_property $path_end slack]
}

set handle [open $::env(SLACK_FIGURES) w]
foreach group $ports {
    foreach side {setup hold} {
        set slack none
        if {[dict exists $worst $side $group]} { set slack [dict get $worst $side $group] }
        puts $handle "$side $group $slack"
    }
}
puts $handle "ports [llength $ports]"
close $handle
