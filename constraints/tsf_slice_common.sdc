# Clocks, port budgets and crossings shared by every mode; the mode file sets the values first

# Source clocks
create_clock -name clk_bx3 -period 8.3167 [get_ports clk_bx3]
create_clock -name clk_bx2 -period 12.475 [get_ports clk_bx2]
create_clock -name pclk -period 20.0 [get_ports pclk]
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]

# The core tree starts at the OR of the three gated sources inside the clock mux, so core_clk is
# created on that inner pin with the mode's selected source as master.
create_generated_clock -name core_clk -source [get_ports $core_master] -master_clock $core_master \
    -divide_by 1 -combinational [get_pins u_clock_mux/u_root_or/X]

set core_root_loads [get_pins -of_objects [get_nets -of_objects [get_pins u_clock_mux/u_root_or/X]] -filter "direction == input"]

# The three gated sources meet at the same pin, so only core_clk continues into the core tree, and
# only the mode's own clock passes the APB clock select. The sources stop at the loads of the root
# net, not at the root pin itself, because a stop there also cuts core_clk's source latency.
set_sense -type clock -stop_propagation -clocks [get_clocks {clk_bx3 clk_bx2 scan_clk}] $core_root_loads
set_sense -type clock -stop_propagation -clocks [get_clocks $apb_unselected_clock] [get_pins u_apb/u_clock_select/u_cell/X]

# Uncertainty
set_clock_uncertainty -setup 0.2495 [get_clocks clk_bx3]
set_clock_uncertainty -setup 0.3743 [get_clocks clk_bx2]
set_clock_uncertainty -setup 0.6 [get_clocks pclk]
set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_bx3 clk_bx2 pclk scan_clk core_clk}]

# Test controls
# test_mode selects the scan clock into the core and APB trees, and scan_en selects the scan data
# of every register, so each mode holds both at its own value.
set_case_analysis $test_mode_value [get_ports test_mode]
set_case_analysis $scan_enable_value [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drive, load and fanout
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

source /opt/signoff/sdc.tcl

# Hit streams and segment records
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max $hit_input_max [get_ports hit_*]
set_input_delay {*}$core_outside -min $hit_input_min [get_ports hit_*]
set_output_delay {*}$core_outside -max $segment_output_max [get_ports {seg_* err_*}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {seg_* err_*}]

# APB
set apb_outside [at_mean_arrival $apb_clock]
set_input_delay {*}$apb_outside -max $apb_input_max [get_ports -filter "direction == input" apb_*]
set_input_delay {*}$apb_outside -min $apb_input_min [get_ports -filter "direction == input" apb_*]
set_output_delay {*}$apb_outside -max $apb_output_max [get_ports -filter "direction == output" apb_*]
set_output_delay {*}$apb_outside -min 0.0 [get_ports -filter "direction == output" apb_*]

# Scan and test
set scan_outside [at_mean_arrival scan_clk]
set_input_delay {*}$scan_outside -max 16.0 [get_ports {scan_en scan_in* test_mode}]
set_input_delay {*}$scan_outside -min 0.2 [get_ports {scan_en scan_in* test_mode}]
set_output_delay {*}$scan_outside -max 20.0 [get_ports scan_out*]
set_output_delay {*}$scan_outside -min 0.0 [get_ports scan_out*]

# Outside shift the scan enable leaves the scan data inputs unselected, so a scan input only
# crosses from the scan clock into the functional clocks there. It is bounded by one scan clock
# period. The scan outputs need no bound: test_mode gates them to 0 outside test mode.
if {$scan_enable_value == 0} {
    set_max_delay -ignore_clock_latency 40.0 -from [get_ports scan_in*]
}

# Resets
# rst_n and presetn are asserted asynchronously and released through synchronizers, so each is
# bounded by one period of the domain that it resets, and has no hold check.
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_n] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 8.3167 -from [get_ports rst_n] -to [get_clocks clk_bx3]
set_max_delay -ignore_clock_latency 12.475 -from [get_ports rst_n] -to [get_clocks clk_bx2]
set_max_delay -ignore_clock_latency $apb_period -from [get_ports {rst_n presetn}] -to [get_clocks $apb_clock]
set_false_path -hold -from [get_ports {rst_n presetn}]

# Clock mux crossings
# The mode select enters each source domain through a synchronizer, each source enable is
# interlocked with the other through one, and the mux state returns to the core the same way.
# A synchronizer needs only a bound of one period of its own clock and no hold check.
set_max_delay -ignore_clock_latency 8.3167 -from [get_clocks {core_clk clk_bx2}] -to [get_clocks clk_bx3]
set_max_delay -ignore_clock_latency 12.475 -from [get_clocks {core_clk clk_bx3}] -to [get_clocks clk_bx2]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks {clk_bx3 clk_bx2}] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks {core_clk clk_bx2}] -to [get_clocks clk_bx3]
set_false_path -hold -from [get_clocks {core_clk clk_bx3}] -to [get_clocks clk_bx2]
set_false_path -hold -from [get_clocks {clk_bx3 clk_bx2}] -to [get_clocks core_clk]

# APB crossing
# Requests and acknowledges pass through synchronizers while address and data are held, so the
# crossing is bounded by one period of the receiving clock and has no hold check.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks pclk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 20.0 -from [get_clocks core_clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pclk]
