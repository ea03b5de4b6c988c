# Slow functional mode, core on clk_bx2
set core_master clk_bx2
set core_period 12.475
set core_setup_uncertainty 0.3743
set test_mode_value 0
set scan_enable_value 0
set hit_input_max 5.0
set hit_input_min 0.2
set segment_output_max 6.24
set apb_clock pclk
set apb_unselected_clock scan_clk
set apb_period 20.0
set apb_input_max 9.0
set apb_input_min 0.0
set apb_output_max 9.0

source constraints/tsf_slice_common.sdc
