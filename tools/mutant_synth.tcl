# Synthesis of one unit for the mutant proofs; words: top, result folder, source files
lassign $argv top result_dir
set sources [lrange $argv 2 end]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

set_thread_count 4

# Library, slow corner
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef

# Cells and registers as in the block's synthesis
set_dont_use {
    sg13g2_sdf* sg13g2_dfrbp_* sg13g2_dlh* sg13g2_dll* sg13g2_dlygate*
    sg13g2_lgcp_* sg13g2_slgcp_* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_sighold
    sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_flatten_separator /
set_reset_inputs reset

read_rtl -top $top {*}$sources
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_lgcp_1" *]

synthesize -stages $result_dir/stages
write_netlist $result_dir/$top.synth.v
