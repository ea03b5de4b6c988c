# Scan shift, core and APB registers on scan_clk
set core_master scan_clk
set core_period 40.0
set core_setup_uncertainty 1.2
set test_mode_value 1
set scan_enable_value 1
set hit_input_max 16.0
set hit_input_min 0.2
set segment_output_max 20.0
set apb_clock scan_clk
set apb_unselected_clock pclk
set apb_period 40.0
set apb_input_max 16.0
set apb_input_min 0.2
set apb_output_max 20.0

source constraints/tsf_slice_common.sdc
