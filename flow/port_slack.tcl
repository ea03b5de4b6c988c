# Worst setup and hold slack of the paths at each data port, for one SDC at one corner
set corner $::env(SLACK_CORNER)
set spef $::env(SLACK_SPEF)
set_thread_count $::env(THREADS)
source flow/read_corner.tcl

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
