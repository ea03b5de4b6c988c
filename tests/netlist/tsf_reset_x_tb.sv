// Four-state run from unknown registers: after reset no control output may be unknown
`timescale 1ns/1ps

module tsf_reset_x_tb;

  localparam int PLANES = 6;
  localparam int EVENTS = 8;
  localparam int SPACING = 24;
  localparam int LATENCY = 72;
  localparam int RESET_PCLK_CYCLES = 20;
  localparam real FAST_PERIOD = 8.3167;
  localparam real PCLK_PERIOD = 20.0;
  localparam real DRIVE_DELAY = 1.0;
  localparam real WATCHDOG_NS = 50000.0;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_SEED_INNER_X = 12'h030;
  localparam logic [11:0] ADDR_SEED_INNER_Y = 12'h034;
  localparam logic [11:0] ADDR_UNMAPPED = 12'h0F0;
  localparam logic [31:0] WHOLE_RANGE = 32'h0FFF_0000;

  // ports
  logic clk_bx3 = 1'b0;
  logic clk_bx2 = 1'b0;
  logic pclk = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  logic [PLANES-1:0] hit_valid = '0;
  logic [PLANES-1:0][31:0] hit_data = '0;

  logic seg_valid;
  logic [63:0] seg_data;
  logic [7:0] err_flags;

  logic [11:0] apb_addr = '0;
  logic apb_sel = 1'b0;
  logic apb_enable = 1'b0;
  logic apb_write = 1'b0;
  logic [31:0] apb_wdata = '0;
  logic [31:0] apb_rdata;
  logic apb_ready;
  logic apb_slverr;

  logic [15:0] scan_out;

  tsf_slice dut (
    .hit_y1_valid (hit_valid[0]),
    .hit_y1_data  (hit_data[0]),
    .hit_y2_valid (hit_valid[1]),
    .hit_y2_data  (hit_data[1]),
    .hit_y3_valid (hit_valid[2]),
    .hit_y3_data  (hit_data[2]),
    .hit_x1_valid (hit_valid[3]),
    .hit_x1_data  (hit_data[3]),
    .hit_x2_valid (hit_valid[4]),
    .hit_x2_data  (hit_data[4]),
    .hit_x3_valid (hit_valid[5]),
    .hit_x3_data  (hit_data[5]),
    .seg_valid    (seg_valid),
    .seg_data     (seg_data),
    .err_flags    (err_flags),
    .clk_bx3      (clk_bx3),
    .clk_bx2      (clk_bx2),
    .rst_n        (rst_n),
    .pclk         (pclk),
    .presetn      (presetn),
    .apb_addr     (apb_addr),
    .apb_sel      (apb_sel),
    .apb_enable   (apb_enable),
    .apb_write    (apb_write),
    .apb_wdata    (apb_wdata),
    .apb_rdata    (apb_rdata),
    .apb_ready    (apb_ready),
    .apb_slverr   (apb_slverr),
    .scan_clk     (scan_clk),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (16'h0000),
    .scan_out     (scan_out)
  );

  wire core_clk;
`ifdef NETLIST
  assign core_clk = dut.\u_clock_mux/u_root_or .X;
`else
  assign core_clk = dut.u_clock_mux.u_root_or.X;
`endif

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 30)
      $display("ERROR: %s (t=%0.3f ns)", message, $realtime);
  endtask

  // clocks
  always #(FAST_PERIOD / 2.0) clk_bx3 = ~clk_bx3;
  always #(FAST_PERIOD * 0.75) clk_bx2 = ~clk_bx2;

  initial begin : apb_clock
    #3.1;
    forever begin
      #(PCLK_PERIOD / 2.0);
      pclk = ~pclk;
    end
  end

  initial begin : watchdog
    #(WATCHDOG_NS);
    fail("watchdog expired");
    $display("RESULT errors %0d", errors);
    $display("RESET X FAIL");
    $finish;
  end

  // samples
  // Each output is sampled in the middle of the cycle of the clock that it is timed by, from the first edge of
  // that clock after its reset is released.
  bit core_checking = 1'b0;
  bit apb_checking = 1'b0;
  int core_samples = 0;
  int apb_samples = 0;
  int unknown_samples = 0;
  int records = 0;

  always @(posedge core_clk) begin
    if (rst_n === 1'b1)
      core_checking <= 1'b1;
  end

  always @(negedge core_clk) begin
    if (core_checking) begin
      core_samples++;
      if ($isunknown(seg_valid) || $isunknown(err_flags) || $isunknown(scan_out)) begin
        unknown_samples++;
        fail($sformatf("seg_valid %b err_flags %b scan_out %b", seg_valid, err_flags, scan_out));
      end
      if (seg_valid === 1'b1)
        records++;
    end
  end

  always @(posedge pclk) begin
    if (presetn === 1'b1)
      apb_checking <= 1'b1;
  end

  always @(negedge pclk) begin
    if (apb_checking) begin
      apb_samples++;
      if ($isunknown(apb_ready) || $isunknown(apb_slverr)) begin
        unknown_samples++;
        fail($sformatf("apb_ready %b apb_slverr %b", apb_ready, apb_slverr));
      end
    end
  end

  // APB requester
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              input logic expect_error, output logic [31:0] rdata);
    int cycles;
    @(posedge pclk);
    #(DRIVE_DELAY);
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = write;
    apb_addr = address;
    apb_wdata = data;
    @(posedge pclk);
    #(DRIVE_DELAY);
    apb_enable = 1'b1;
    cycles = 0;
    forever begin
      @(posedge pclk);
      cycles++;
      if (apb_ready === 1'b1 || cycles > 100)
        break;
    end
    rdata = apb_rdata;
    if (apb_ready !== 1'b1)
      fail($sformatf("APB access to %h never completed", address));
    else if (apb_slverr !== expect_error)
      fail($sformatf("APB access to %h completed with apb_slverr %b", address, apb_slverr));
    #(DRIVE_DELAY);
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'b0;
  endtask

  // hit senders
  // One track through all six planes per event, so that each event leaves a record.
  logic [31:0] word_at [int];
  int edge_count = 0;

  always @(posedge core_clk)
    edge_count++;

  task automatic schedule_events(input int first_edge);
    for (int index = 0; index < EVENTS; index++) begin
      int number;
      int header_edge;
      number = index * 8;
      header_edge = first_edge + index * SPACING;
      for (int plane = 0; plane < PLANES; plane++) begin
        word_at[header_edge * 8 + plane] = {2'b01, 8'(number), 22'd0};
        word_at[(header_edge + 1) * 8 + plane] = {2'b00, 6'(number), 8'd0, 8'(10 + index), 4'(index), 4'd5};
        word_at[(header_edge + 2) * 8 + plane] = {2'b11, 8'(number), 22'd0};
      end
    end
  endtask

  always @(negedge core_clk) begin
    int next_edge;
    next_edge = edge_count + 1;
    #(DRIVE_DELAY);
    for (int plane = 0; plane < PLANES; plane++) begin
      hit_valid[plane] = word_at.exists(next_edge * 8 + plane);
      hit_data[plane] = word_at.exists(next_edge * 8 + plane) ? word_at[next_edge * 8 + plane] : 32'h0;
    end
  end

  initial begin : main
    logic [31:0] rdata;
    int first_edge;

    // resets from an unknown start
    repeat (RESET_PCLK_CYCLES) @(posedge pclk);
    #(2.0);
    presetn = 1'b1;
    @(posedge clk_bx3);
    #(FAST_PERIOD / 2.0);
    rst_n = 1'b1;
    repeat (12) @(posedge pclk);

    // registers and traffic
    apb_transfer(1'b0, ADDR_ID, 32'h0, 1'b0, rdata);
    apb_transfer(1'b1, ADDR_SEED_INNER_X, WHOLE_RANGE, 1'b0, rdata);
    apb_transfer(1'b1, ADDR_SEED_INNER_Y, WHOLE_RANGE, 1'b0, rdata);
    apb_transfer(1'b0, ADDR_UNMAPPED, 32'h0, 1'b1, rdata);
    @(negedge core_clk);
    first_edge = edge_count + 4;
    schedule_events(first_edge);
    apb_transfer(1'b0, ADDR_STATUS, 32'h0, 1'b0, rdata);
    while (edge_count < first_edge + EVENTS * SPACING + LATENCY + 50)
      @(negedge core_clk);

    if (records < EVENTS)
      fail($sformatf("%0d records for %0d events", records, EVENTS));
    $display("RESULT core_samples %0d", core_samples);
    $display("RESULT apb_samples %0d", apb_samples);
    $display("RESULT unknown_samples %0d", unknown_samples);
    $display("RESULT records %0d", records);
    $display("RESULT errors %0d", errors);
    $display("RESET X %s", errors == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
