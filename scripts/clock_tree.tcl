# Late clock arrival at every sink of the core tree in one mode, from the mode's source clock pin
source flow/read_libraries.tcl
set_thread_count $::env(THREADS)

read_def $::env(CLOCK_TREE_DEF)
read_sdc $::env(CLOCK_TREE_SDC)
set sinks [all_registers -clock core_clk -clock_pins]

# The mode's constraints stop the source clock at the root OR, where core_clk starts, so that core_clk alone
# would count from that pin. Letting the source through there gives core_clk its latency from the clock pin.
set_sense -type clock -positive -clocks [get_clocks $::env(CLOCK_TREE_SOURCE)] [get_pins u_clock_mux/u_root_or/X]

# Clock nets get estimated wires only once their clocks are propagated.
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
if {[info exists ::env(CLOCK_TREE_SPEF)] && $::env(CLOCK_TREE_SPEF) ne ""} {
    read_spef $::env(CLOCK_TREE_SPEF)
} else {
    estimate_parasitics -placement
}

foreach pin $sinks {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    puts "SINK $cell [get_full_name $pin] [get_property $pin arrival_max_rise]"
}
puts "SINKS DONE [llength $sinks]"

# Clock gates and the loads of their gated clocks
set gates 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^sg13g2_s?lgcp_\d+$} [[$inst getMaster] getName]]} {
        continue
    }
    set loads 0
    set net [[$inst findITerm GCLK] getNet]
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        incr loads [llength [$net getBTerms]]
    }
    puts "GATE [$inst getName] $loads"
    incr gates
}
puts "GATES DONE $gates"
