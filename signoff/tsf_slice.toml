include = ["signoff/tsf_slice.limits.toml", "signoff/tsf_slice.sources.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/synth/tsf_slice.synth.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[mode]]
name = "func_fast"
sdc = ["constraints/tsf_slice_func_fast.sdc"]

[[mode]]
name = "func_slow"
sdc = ["constraints/tsf_slice_func_slow.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/tsf_slice_scan_shift.sdc"]

[[extra_bench]]
top = "tsf_slice_extra_tb"
files = ["tests/bench/tsf_slice_extra_tb.sv"]
inc = ["tb"]
timescale = "1ns/1ps"
plusargs = ["+test=reset_held_slot", "+test=taken_slot", "+test=late_mark_partner", "+test=switch_lost_trailer",
            "+test=switch_lost_trailer_open", "+test=missing_trailer", "+test=late_mark_slow", "+test=late_mark_backlog",
            "+test=late_closed", "+test=reset_cut_write", "+test=reset_cut_read", "+test=apb_reset_cut_write"]

[power]
workload = "test=workload"
from_ns = 34335.5
to_ns = 94215.7

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by location after placement; the RTL ties scan_out low and leaves scan_in unread"

# Resets
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_apb/core_in_reset"]
reason = "core-in-reset flag: rst_n sets it at once, it clears on pclk only after the rst_n and core reset synchronizers have let go, and every reader takes it through u_apb/u_blocked_sync"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func_fast", "func_slow"]
reason = "asserted asynchronously, released through the reset synchronizer of each domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["scan_shift"]
reason = "in shift the reset synchronizers stay out of the chains and the scanned registers take their scan inputs through the flops' own muxes"

# APB request and acknowledge
[[crossing]]
scheme = "synchroniser"
from = ["u_apb/reg_request"]
to = ["u_config/u_request_sync/stage_first"]
reason = "request level from the pclk side"

[[crossing]]
scheme = "qualified"
from = ["u_apb/reg_write", "u_apb/reg_address", "u_apb/reg_wdata"]
reason = "direction, address and data are loaded at the edge that raises the request and then held, presetn included, until the next transfer raises its request after the acknowledge has come back and gone; the core reads them only in the cycle that the synchronized request selects"

[[crossing]]
scheme = "synchroniser"
from = ["u_config/reg_acknowledge"]
to = ["u_apb/u_acknowledge_sync/stage_first"]
reason = "acknowledge level from the core side"

[[crossing]]
scheme = "qualified"
from = ["u_config/reg_rdata", "u_config/reg_error"]
reason = "read data and error change only when the core takes a request, which it does only while the acknowledge is low, and they have no reset; the APB side takes them only in the cycle that the synchronized acknowledge selects"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb/u_blocked_sync/stage_last"]
to = ["u_config/u_blocked_sync/stage_first"]
reason = "the APB side's synchronized core-in-reset flag, which the core must see rise and fall after each reset before it takes a request"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset/stage"]
to = ["u_apb/u_core_reset_sync/stage_first"]
reason = "the core's synchronized reset, seen from the pclk side for the core-in-reset flag"

# Clock mux
[[crossing]]
scheme = "synchroniser"
from = ["u_config/mode_request"]
to = ["u_clock_mux/u_request_bx3/stage_first", "u_clock_mux/u_request_bx2/stage_first"]
reason = "mode request into each source's domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_mux/enable_bx2"]
to = ["u_clock_mux/u_slow_on_bx3/stage_first"]
reason = "interlock: the slow gate's enable seen in the clk_bx3 domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_mux/enable_bx3"]
to = ["u_clock_mux/u_fast_on_bx2/stage_first"]
reason = "interlock: the fast gate's enable seen in the clk_bx2 domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_mux/enable_bx2"]
to = ["u_config/u_mode_sync/stage_first"]
reason = "mode in use, back into core_clk"

# Structure
[[allow]]
what = "unread_input"
names = ["hit_y1_data[0]", "hit_y1_data[1]", "hit_y1_data[2]", "hit_y1_data[3]",
         "hit_y2_data[0]", "hit_y2_data[1]", "hit_y2_data[2]", "hit_y2_data[3]",
         "hit_y3_data[0]", "hit_y3_data[1]", "hit_y3_data[2]", "hit_y3_data[3]",
         "hit_x1_data[0]", "hit_x1_data[1]", "hit_x1_data[2]", "hit_x1_data[3]",
         "hit_x2_data[0]", "hit_x2_data[1]", "hit_x2_data[2]", "hit_x2_data[3]",
         "hit_x3_data[0]", "hit_x3_data[1]", "hit_x3_data[2]", "hit_x3_data[3]"]
reason = "a hit's amplitude, bits 3:0 of the word, is not used by the slice (Sitkan-TSF interface, hit word)"

[[allow]]
what = "unread_input"
names = ["apb_addr[0]", "apb_addr[1]"]
reason = "addresses are byte addresses of 32-bit registers, so bits 1:0 are ignored"

[[allow]]
what = "unread_input"
names = ["apb_enable"]
reason = "the completer waits from the setup phase on (apb_sel high, apb_ready low), so the access phase needs no decode of apb_enable"

[[allow]]
what = "unread_input"
names = ["apb_wdata[13]", "apb_wdata[14]", "apb_wdata[15]", "apb_wdata[28]", "apb_wdata[29]", "apb_wdata[30]", "apb_wdata[31]"]
reason = "no register has a field in write data bits 15:13 or 31:28; unused bits ignore writes"

# Release 1.2 is a power release: the fast workload at the locked power corner draws at most 70.0 mW
# (release 1.0 and 1.1: 83.29 mW in run signoff-08)
[[goal]]
figure = "power_mw"
max = 70.0

# Release 2.0 is a derivative in a smaller outline, 1.6:1 at 65% starting utilization, for a die of at most
# 3.6 mm2 (release 1.2: 4,375,293 um2)
[[goal]]
figure = "die_area_um2"
max = 3600000
