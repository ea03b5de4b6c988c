// Four-state run from unknown registers: after reset no control output may be unknown
`timescale 1ns/1ps

module tsf_reset_x_tb;

  localparam int EVENTS = 8;
  localparam int SPACING = 24;
  localparam int RESET_PCLK_CYCLES = 20;
  localparam real WATCHDOG_US = 50.0;
  localparam string VERDICT = "RESET X";
  localparam logic [11:0] ADDR_UNMAPPED = 12'h0F0;

  `include "tsf_slice_harness.svh"

  // clock mux output
  wire core_clk;
`ifdef NETLIST
  assign core_clk = dut.\u_clock_mux/u_root_or .X;
`else
  assign core_clk = dut.u_clock_mux.u_root_or.X;
`endif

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
    power_on_resets(RESET_PCLK_CYCLES);

    // registers and traffic
    apb_access(1'b0, ADDR_ID, 32'h0, 1'b0, rdata);
    apb_access(1'b1, ADDR_SEED_INNER_X, WHOLE_RANGE, 1'b0, rdata);
    apb_access(1'b1, ADDR_SEED_INNER_Y, WHOLE_RANGE, 1'b0, rdata);
    apb_access(1'b0, ADDR_UNMAPPED, 32'h0, 1'b1, rdata);
    @(negedge core_clk);
    first_edge = edge_count + 4;
    schedule_events(first_edge);
    apb_access(1'b0, ADDR_STATUS, 32'h0, 1'b0, rdata);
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
