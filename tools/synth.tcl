# Synthesis of tsf_slice; words: design file, result folder, mode constraints
lassign $argv design_file result_dir sdc_file

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

proc json_list {text key} {
    if {![regexp "\"$key\"\\s*:\\s*\\\[(\[^\\\]\]*)\\\]" $text -> body]} {
        error "design file has no list under $key"
    }
    regexp -all -inline {[^",\s]+} $body
}

set channel [open $design_file]
set design [read $channel]
close $channel
if {![regexp {"top"\s*:\s*"([^"]+)"} $design -> top]} {
    error "design file names no top"
}
set sources [json_list $design files]
set resets [regexp -all -inline {"port"\s*:\s*"[^"]+"\s*,\s*"active"} $design]
set resets [lmap entry $resets { lindex [regexp -inline {"port"\s*:\s*"([^"]+)"} $entry] 1 }]
set includes {}
if {[regexp {"inc"\s*:} $design]} {
    set includes [json_list $design inc]
}

set_thread_count 8

# Libraries, slow corner
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
read_lef $sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef

# Cells left to later steps
# Scan flops come from the scan step, delay cells from hold repair and clock gates only from
# the RTL. Only the flops with one output are used, so that each has one scan twin.
set_dont_use {
    sg13g2_sdf* sg13g2_dfrbp_* sg13g2_dlh* sg13g2_dll* sg13g2_dlygate*
    sg13g2_lgcp_* sg13g2_slgcp_* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_sighold
    sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Registers as written
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_flatten_separator /
set_reset_inputs $resets

foreach folder $includes {
    read_rtl -include $folder
}
read_rtl -top $top {*}$sources
read_sdc -read_dir /opt/signoff $sdc_file

# The clock mux keeps its glitch-free form, and every clock gate stays, also one that is always open
set_dont_touch [get_cells u_clock_mux]
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_lgcp_1" *]

synthesize -stages $result_dir/stages

write_netlist $result_dir/$top.synth.v
report_results > $result_dir/$top.results.rpt
report_cell_usage -flat > $result_dir/$top.cells.rpt
report_design_area > $result_dir/$top.area.rpt
report_checks -path_count 20 > $result_dir/$top.paths.rpt
