// Scan shift through every chain of a stitched netlist; prints what went in and came out of each chain
`timescale 1ns/1ps

module tsf_scan_shift_tb;

  localparam int CHAINS = 16;
  localparam real SCAN_PERIOD = 40.0;
  localparam real DRIVE_DELAY = 2.0;

  // ports
  logic clk_bx3 = 1'b0;
  logic clk_bx2 = 1'b0;
  logic pclk = 1'b0;
  logic scan_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;

  logic seg_valid;
  logic [63:0] seg_data;
  logic [7:0] err_flags;
  logic [31:0] apb_rdata;
  logic apb_ready;
  logic apb_slverr;
  logic [CHAINS-1:0] scan_out;

  // Resets stay inactive, so every register starts unknown and only the shift makes it known.
  tsf_slice dut (
    .hit_y1_valid (1'b0),
    .hit_y1_data  (32'h0),
    .hit_y2_valid (1'b0),
    .hit_y2_data  (32'h0),
    .hit_y3_valid (1'b0),
    .hit_y3_data  (32'h0),
    .hit_x1_valid (1'b0),
    .hit_x1_data  (32'h0),
    .hit_x2_valid (1'b0),
    .hit_x2_data  (32'h0),
    .hit_x3_valid (1'b0),
    .hit_x3_data  (32'h0),
    .seg_valid    (seg_valid),
    .seg_data     (seg_data),
    .err_flags    (err_flags),
    .clk_bx3      (clk_bx3),
    .clk_bx2      (clk_bx2),
    .rst_n        (1'b1),
    .pclk         (pclk),
    .presetn      (1'b1),
    .apb_addr     (12'h000),
    .apb_sel      (1'b0),
    .apb_enable   (1'b0),
    .apb_write    (1'b0),
    .apb_wdata    (32'h0),
    .apb_rdata    (apb_rdata),
    .apb_ready    (apb_ready),
    .apb_slverr   (apb_slverr),
    .scan_clk     (scan_clk),
    .scan_en      (1'b1),
    .test_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // The functional clocks run as well, to show that test_mode keeps them out of the core.
  always #(8.3167 / 2.0) clk_bx3 = ~clk_bx3;
  always #(12.475 / 2.0) clk_bx2 = ~clk_bx2;
  always #(10.0) pclk = ~pclk;

  // patterns
  // Each chain gets its own maximal-length sequence, so one delay alone lines output up with input.
  logic [CHAINS-1:0][22:0] sequence_state;
  string bits_in [CHAINS];
  string bits_out [CHAINS];

  initial begin : shift
    int cycles;
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 1024;
    for (int chain = 0; chain < CHAINS; chain++) begin
      sequence_state[chain] = 23'h1 + 23'(chain) * 23'h2F1B;
      bits_in[chain] = "";
      bits_out[chain] = "";
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(SCAN_PERIOD / 2.0 - DRIVE_DELAY);
      for (int chain = 0; chain < CHAINS; chain++) begin
        bits_out[chain] = {bits_out[chain], scan_out[chain] === 1'b1 ? "1" : scan_out[chain] === 1'b0 ? "0" : "x"};
        scan_in[chain] = sequence_state[chain][22];
        bits_in[chain] = {bits_in[chain], scan_in[chain] ? "1" : "0"};
        sequence_state[chain] = {sequence_state[chain][21:0], sequence_state[chain][22] ^ sequence_state[chain][17]};
      end
      #(DRIVE_DELAY);
      scan_clk = 1'b1;
      #(SCAN_PERIOD / 2.0);
      scan_clk = 1'b0;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("STREAM %0d in %s", chain, bits_in[chain]);
      $display("STREAM %0d out %s", chain, bits_out[chain]);
    end
    $display("SCAN SHIFT DONE %0d", cycles);
    $finish;
  end

endmodule
