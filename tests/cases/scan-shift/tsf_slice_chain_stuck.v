// Two-register chains of which chain 5 has its second register's scan enable tied low, so that it never
// shifts. The scan-shift check must fail on this netlist.
module tsf_slice (
  hit_y1_valid, hit_y2_valid, hit_y3_valid, hit_x1_valid, hit_x2_valid, hit_x3_valid, clk_bx3, clk_bx2, rst_n,
  pclk, presetn, apb_sel, apb_enable, apb_write, scan_clk, scan_en, test_mode, hit_y1_data, hit_y2_data,
  hit_y3_data, hit_x1_data, hit_x2_data, hit_x3_data, apb_addr, apb_wdata, scan_in, seg_valid, seg_data,
  err_flags, apb_rdata, apb_ready, apb_slverr, scan_out
);
 input hit_y1_valid;
 input hit_y2_valid;
 input hit_y3_valid;
 input hit_x1_valid;
 input hit_x2_valid;
 input hit_x3_valid;
 input clk_bx3;
 input clk_bx2;
 input rst_n;
 input pclk;
 input presetn;
 input apb_sel;
 input apb_enable;
 input apb_write;
 input scan_clk;
 input scan_en;
 input test_mode;
 input [31:0] hit_y1_data;
 input [31:0] hit_y2_data;
 input [31:0] hit_y3_data;
 input [31:0] hit_x1_data;
 input [31:0] hit_x2_data;
 input [31:0] hit_x3_data;
 input [31:0] apb_wdata;
 input [11:0] apb_addr;
 input [15:0] scan_in;
 output seg_valid;
 output [63:0] seg_data;
 output [7:0] err_flags;
 output [31:0] apb_rdata;
 output apb_ready;
 output apb_slverr;
 output [15:0] scan_out;

 wire high;
 wire low;
 wire chain_0_first;
 wire chain_0_last;
 wire chain_1_first;
 wire chain_1_last;
 wire chain_2_first;
 wire chain_2_last;
 wire chain_3_first;
 wire chain_3_last;
 wire chain_4_first;
 wire chain_4_last;
 wire chain_5_first;
 wire chain_5_last;
 wire chain_6_first;
 wire chain_6_last;
 wire chain_7_first;
 wire chain_7_last;
 wire chain_8_first;
 wire chain_8_last;
 wire chain_9_first;
 wire chain_9_last;
 wire chain_10_first;
 wire chain_10_last;
 wire chain_11_first;
 wire chain_11_last;
 wire chain_12_first;
 wire chain_12_last;
 wire chain_13_first;
 wire chain_13_last;
 wire chain_14_first;
 wire chain_14_last;
 wire chain_15_first;
 wire chain_15_last;

 sg13g2_tiehi tie_high (.L_HI(high));
 sg13g2_tielo tie_low (.L_LO(low));
 sg13g2_sdfrbpq_1 chain_0_register_0 (.Q(chain_0_first), .CLK(scan_clk), .RESET_B(high),
    .SCD(scan_in[0]), .D(low), .SCE(scan_en));
 sg13g2_sdfrbpq_1 chain_0_register_1 (.Q(chain_0_last), .CLK(scan_clk), .RESET_B(high),
    .SCD(chain_0_first), .D(low), .SCE(scan_en));
 sg13g2_buf_1 chain_0_output (.A(chain_0_last), .X(scan_out[0]));
 sg13g2_sdfrbpq_1 chain_1_register_0 (.Q(chain_1_first), .CLK(scan_clk), .RESET_B(high),
    .SCD(scan_in[1]), .D(low), .SCE(scan_en));
 sg13g2_sdfrbpq_1 chain_1_register_1 (.Q(chain_1_last), .CLK(scan_clk), .RESET_B(high),
    .SCD(chain_1_first), .D(low), .SCE(scan_en));
 sg13g2_buf_1 chain_1_output (.A(chain_1_last), .X(scan_out[1]));
 sg13g2_sdfrbpq_1 chain_2_register_0 (.Q(chain_2_first), .CLK(scan_clk), .RESET_B(high),
    .SCD(scan_in[2]), .D(low), .SCE(scan_en));
 sg13g2_sdfrbpq_1 chain_2_register_1 (.Q(chain_2_last), .CLK(scan_clk), .RESET_B(high),
    .SCD(chain_2_first), .D(low), .SCE(scan_en));
 sg13g2_buf_1 chain_2_output (.A(chain_2_last), .X(scan_out[2]));
 sg13g2_sdfrbpq_1 chain_3_register_0 (.Q(chain_3_first), .CLK(scan_clk), .RESET_B(high),
    .SCD(scan_in[3]), .D(low), .SCE(scan_en));
 sg13g2_sdfrbpq_1 chain_3_register_1 (.Q(chain_3_last), .CLK(scan_clk), .RESET_B(high),
    .SCD(chain_3_first), .D(low), .SCE(scan_en));
 sg13g2_buf_1 chain_3_output (.A(chain_3_last), .X(scan_out[3]));
 sg13g2_sdfrbpq_1 chain_4_register_0 (.Q(chain_4_first), .CLK(scan_clk), .RESET_B(high),
    .SCD(scan_in[4]), .D(low), .SCE(scan_en));
 sg13g2_sdfrbpq_1 chain_4_register_1 (.Q(chain_4_last), .CLK(scan_clk), .RESET_B(high),
    .SCD(chain_4_first), .D(low), .SCE(scan_en));
 sg13g2_buf_1 chain_4_output (.A(chain_4_last), .X(scan_out[4]));
 sg13g2_sdfrbpq_1 chain_5_register_0 (.Q(chain_5_first), .CLK(scan_clk), .RESET_B(high),
    .SCD(scan_in[5]), .D(low), .SCE(scan_en));
 sg13g2_sdfrbpq_1 chain_5_register_1 (.Q(chain_5_last), .CLK(scan_clk), .RESET_B(high),
    .SCD(chain_5_first), .D(low), .SCE(low));
 sg13g2_buf_1 chain_5_output (.A(chain_5_last), .X(scan_out[5]));
 sg13g2_sdfrbpq_1 chain_6_register_0 (.Q(chain_6_first), .CLK(scan_clk), .RESET_B(high),
    .SCD(scan_in[6]), .D(low), .SCE(scan_en));
 sg13g2_sdfrbpq_1 chain_6_register_1 (.Q(chain_6_last), .CLK(scan_clk), .RESET_B(high),
    .SCD(chain_6_first), .D(low), .SCE(scan_en));
 sg13g2_buf_1 chain_6_output (.A(chain_6_last), .X(scan_out[6]));
 sg13g2_sdfrbpq_1 chain_7_register_0 (.Q(chain_7_first), .CLK(scan_clk), .RESET_B(high),
    .SCD(scan_in[7]), .D(low), .SCE(scan_en));
 sg13g2_sdfrbpq_1 chain_7_register_1 (.Q(chain_7_last), .CLK(scan_clk), .RESET_B(high),
    .SCD(chain_7_first), .D(low), .SCE(scan_en));
 sg13g2_buf_1 chain_7_output (.A(chain_7_last), .X(scan_out[7]));
 sg13g2_sdfrbpq_1 chain_8_register_0 (.Q(chain_8_first), .CLK(scan_clk), .RESET_B(high),
    .SCD(scan_in[8]), .D(low), .SCE(scan_en));
 sg13g2_sdfrbpq_1 chain_8_register_1 (.Q(chain_8_last), .CLK(scan_clk), .RESET_B(high),
    .SCD(chain_8_first), .D(low), .SCE(scan_en));
 sg13g2_buf_1 chain_8_output (.A(chain_8_last), .X(scan_out[8]));
 sg13g2_sdfrbpq_1 chain_9_register_0 (.Q(chain_9_first), .CLK(scan_clk), .RESET_B(high),
    .SCD(scan_in[9]), .D(low), .SCE(scan_en));
 sg13g2_sdfrbpq_1 chain_9_register_1 (.Q(chain_9_last), .CLK(scan_clk), .RESET_B(high),
    .SCD(chain_9_first), .D(low), .SCE(scan_en));
 sg13g2_buf_1 chain_9_output (.A(chain_9_last), .X(scan_out[9]));
 sg13g2_sdfrbpq_1 chain_10_register_0 (.Q(chain_10_first), .CLK(scan_clk), .RESET_B(high),
    .SCD(scan_in[10]), .D(low), .SCE(scan_en));
 sg13g2_sdfrbpq_1 chain_10_register_1 (.Q(chain_10_last), .CLK(scan_clk), .RESET_B(high),
    .SCD(chain_10_first), .D(low), .SCE(scan_en));
 sg13g2_buf_1 chain_10_output (.A(chain_10_last), .X(scan_out[10]));
 sg13g2_sdfrbpq_1 chain_11_register_0 (.Q(chain_11_first), .CLK(scan_clk), .RESET_B(high),
    .SCD(scan_in[11]), .D(low), .SCE(scan_en));
 sg13g2_sdfrbpq_1 chain_11_register_1 (.Q(chain_11_last), .CLK(scan_clk), .RESET_B(high),
    .SCD(chain_11_first), .D(low), .SCE(scan_en));
 sg13g2_buf_1 chain_11_output (.A(chain_11_last), .X(scan_out[11]));
 sg13g2_sdfrbpq_1 chain_12_register_0 (.Q(chain_12_first), .CLK(scan_clk), .RESET_B(high),
    .SCD(scan_in[12]), .D(low), .SCE(scan_en));
 sg13g2_sdfrbpq_1 chain_12_register_1 (.Q(chain_12_last), .CLK(scan_clk), .RESET_B(high),
    .SCD(chain_12_first), .D(low), .SCE(scan_en));
 sg13g2_buf_1 chain_12_output (.A(chain_12_last), .X(scan_out[12]));
 sg13g2_sdfrbpq_1 chain_13_register_0 (.Q(chain_13_first), .CLK(scan_clk), .RESET_B(high),
    .SCD(scan_in[13]), .D(low), .SCE(scan_en));
 sg13g2_sdfrbpq_1 chain_13_register_1 (.Q(chain_13_last), .CLK(scan_clk), .RESET_B(high),
    .SCD(chain_13_first), .D(low), .SCE(scan_en));
 sg13g2_buf_1 chain_13_output (.A(chain_13_last), .X(scan_out[13]));
 sg13g2_sdfrbpq_1 chain_14_register_0 (.Q(chain_14_first), .CLK(scan_clk), .RESET_B(high),
    .SCD(scan_in[14]), .D(low), .SCE(scan_en));
 sg13g2_sdfrbpq_1 chain_14_register_1 (.Q(chain_14_last), .CLK(scan_clk), .RESET_B(high),
    .SCD(chain_14_first), .D(low), .SCE(scan_en));
 sg13g2_buf_1 chain_14_output (.A(chain_14_last), .X(scan_out[14]));
 sg13g2_sdfrbpq_1 chain_15_register_0 (.Q(chain_15_first), .CLK(scan_clk), .RESET_B(high),
    .SCD(scan_in[15]), .D(low), .SCE(scan_en));
 sg13g2_sdfrbpq_1 chain_15_register_1 (.Q(chain_15_last), .CLK(scan_clk), .RESET_B(high),
    .SCD(chain_15_first), .D(low), .SCE(scan_en));
 sg13g2_buf_1 chain_15_output (.A(chain_15_last), .X(scan_out[15]));
endmodule
