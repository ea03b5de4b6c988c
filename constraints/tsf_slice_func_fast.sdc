# Fast functional mode, core on clk_bx3
set core_master clk_bx3
set core_period 8.3167
set core_setup_uncertainty 0.2495
set test_mode_value 0
set scan_enable_value 0
set hit_input_max 3.33
set hit_input_min 0.2
set segment_output_max 4.2
set apb_clock pclk
set apb_unselected_clock scan_clk
set apb_period 20.0
set apb_input_max 9.0
set apb_input_min 0.0
set apb_output_max 9.0

source constraints/tsf_slice_common.sdc
