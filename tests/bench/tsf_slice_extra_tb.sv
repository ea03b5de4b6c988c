// Directed runs of tsf_slice for slot cases that the vectors leave out, selected by +test=NAME
module tsf_slice_extra_tb;

  localparam real WATCHDOG_US = 100.0;
  localparam string VERDICT = "BENCH";
  localparam logic [11:0] ADDR_ERR_STATUS = 12'h018;
  localparam int MIN_CHECKS = 100;

  `include "tsf_slice_harness.svh"

  string test_name = "";
  int checks = 0;

  // words and expected outputs by edge
  logic [31:0] word_at [int];
  logic [63:0] record_at [int];
  logic [7:0] flags_at [int];
  logic [7:0] flags_expected = 8'h00;
  int reset_edge = -1;
  int release_edge = -1;
  int last_edge = 0;

  // word formats
  function automatic logic [31:0] header(input logic [7:0] number);
    return {2'b01, number, 22'h0};
  endfunction

  function automatic logic [31:0] trailer(input logic [7:0] number);
    return {2'b11, number, 22'h0};
  endfunction

  function automatic logic [31:0] hit(input logic [7:0] number, input logic [7:0] column, input logic [3:0] row);
    return {2'b00, number[5:0], 4'h0, 4'h0, column, row, 4'h0};
  endfunction

  task automatic put_word(input int at_edge, input int plane, input logic [31:0] word);
    if (word_at.exists(at_edge * 8 + plane))
      fail($sformatf("two words of plane %0d at edge %0d", plane, at_edge));
    word_at[at_edge * 8 + plane] = word;
  endtask

  // Header at first_edge, then one hit per edge at the given columns, all on one row, then the trailer.
  task automatic put_packet(input int plane, input int first_edge, input logic [7:0] number,
                            input logic [7:0] columns [$], input logic [3:0] row, input bit ending);
    int at_edge;
    at_edge = first_edge;
    put_word(at_edge, plane, header(number));
    foreach (columns[index]) begin
      at_edge++;
      put_word(at_edge, plane, hit(number, columns[index], row));
    end
    if (ending)
      put_word(at_edge + 1, plane, trailer(number));
  endtask

  // With every offset at 0 a cluster of one hit maps to its pixel column and row.
  function automatic logic [63:0] record(input logic [7:0] number, input logic [11:0] x, input logic [11:0] y,
                                         input logic [2:0] x_planes, input bit last);
    return {number, x, y, x, y, 2'b00, 2'b00, x_planes, last};
  endfunction

  task automatic expect_record(input int port_edge, input logic [63:0] data);
    record_at[port_edge] = data;
  endtask

  task automatic expect_flags(input int port_edge, input logic [7:0] flags);
    flags_at[port_edge] = (flags_at.exists(port_edge) ? flags_at[port_edge] : 8'h00) | flags;
    flags_expected |= flags;
  endtask

  // outputs
  // What is sampled at edge E was taken by the output register at E - 1.
  task automatic check_outputs(input int at_edge);
    int port_edge;
    logic expect_valid;
    logic [63:0] expect_data;
    logic [7:0] expect_flag_bits;
    port_edge = at_edge - 1;
    expect_valid = record_at.exists(port_edge);
    expect_data = expect_valid ? record_at[port_edge] : 64'h0;
    expect_flag_bits = flags_at.exists(port_edge) ? flags_at[port_edge] : 8'h00;
    checks++;
    if (seg_valid !== expect_valid || seg_data !== expect_data)
      fail($sformatf("edge %0d: seg_valid %b seg_data %h, expected %b %h", port_edge, seg_valid, seg_data,
                     expect_valid, expect_data));
    if (err_flags !== expect_flag_bits)
      fail($sformatf("edge %0d: err_flags %h, expected %h", port_edge, err_flags, expect_flag_bits));
    if (scan_out !== 16'h0000)
      fail($sformatf("edge %0d: scan_out %h in functional mode", port_edge, scan_out));
  endtask

  task automatic drive_words(input int at_edge);
    for (int plane = 0; plane < PLANES; plane++) begin
      if (word_at.exists(at_edge * 8 + plane)) begin
        hit_valid[plane] = 1'b1;
        hit_data[plane] = word_at[at_edge * 8 + plane];
      end else begin
        hit_valid[plane] = 1'b0;
        hit_data[plane] = $urandom;
      end
    end
  endtask

  // Edges count from 0 on clk_bx3. rst_n falls just after edge reset_edge - 1 and rises half a period after edge
  // release_edge - 1, as the main testbench drives it.
  task automatic run_traffic();
    @(posedge clk_bx3);
    #(DRIVE_DELAY);
    drive_words(0);
    for (int at_edge = 0; at_edge <= last_edge; at_edge++) begin
      @(posedge clk_bx3);
      check_outputs(at_edge);
      #(DRIVE_DELAY);
      if (at_edge + 1 == reset_edge)
        rst_n = 1'b0;
      if (at_edge + 1 == release_edge) begin
        fork
          begin
            #(fast_period / 2.0 - DRIVE_DELAY);
            rst_n = 1'b1;
          end
        join_none
      end
      drive_words(at_edge + 1);
    end
    drive_words(-1);
  endtask

  task automatic check_status();
    logic [31:0] rdata;
    repeat (20) @(posedge pclk);
    apb_access(1'b0, ADDR_ERR_STATUS, 32'h0, 1'b0, rdata);
    checks++;
    if (rdata !== {24'h0, flags_expected})
      fail($sformatf("ERR_STATUS reads %h, expected %h", rdata, flags_expected));
  endtask

  // Slot 17 of x3 holds 16 hits when rst_n comes. After the release the same event is sent again without x3 hits,
  // so its readout must find a count of 0 there and ignore the stale words in the buffer. A count that the reset
  // missed brings back 16 single-hit x3 clusters, which overflow the array (flag 4) and confirm the pair in x3.
  task automatic setup_reset_held_slot();
    logic [7:0] number;
    logic [7:0] columns [$];
    logic [7:0] target [$];
    int trailer_edge;
    number = {5'd17, 3'd0};
    for (int index = 0; index < 16; index++)
      columns.push_back(8'(40 + 7 * index));
    target.push_back(8'd40);

    put_packet(5, 2, number, columns, 4'd5, 1'b0);
    reset_edge = 30;
    release_edge = 50;

    trailer_edge = 62;
    for (int plane = 0; plane < 5; plane++)
      put_packet(plane, 60, number, target, 4'd5, 1'b1);
    put_word(60, 5, header(number));
    put_word(trailer_edge, 5, trailer(number));

    // first close after the reset: C = T, at the last trailer, and x1 and x2 confirm the pair
    expect_record(trailer_edge + LATENCY, record(number, 12'd40, 12'd5, 3'b011, 1'b1));
    last_edge = trailer_edge + LATENCY + 40;
  endtask

  // Event 0xA0 (slot 20) closes at C = T. A y1 header of event 0x20 opens slot 4, half a turn ahead, at T + 1, so the
  // clear of slot 20's last-closed mark falls on the edge at which the close sets it, and the close wins. A y2 header
  // of 0x20 at T + 2 finds slot 4 still free at its decode and joins the event without opening it, so the mark stays.
  // A late x1 packet of 0xA0 must then be dropped with flag 2.
  task automatic setup_taken_slot();
    logic [7:0] closing;
    logic [7:0] opening;
    logic [7:0] columns [$];
    int close_edge;
    int second_close;
    int late_edge;
    closing = {5'd20, 3'd0};
    opening = {5'd4, 3'd0};

    columns.push_back(8'd60);
    for (int plane = 0; plane < PLANES; plane++)
      put_packet(plane, 2, closing, columns, 4'd7, 1'b1);
    close_edge = 4;
    expect_record(close_edge + LATENCY, record(closing, 12'd60, 12'd7, 3'b111, 1'b1));

    columns[0] = 8'd100;
    put_packet(0, close_edge + 1, opening, columns, 4'd3, 1'b1);
    put_packet(1, close_edge + 2, opening, columns, 4'd3, 1'b1);
    for (int plane = 2; plane < PLANES; plane++)
      put_packet(plane, close_edge + 3, opening, columns, 4'd3, 1'b1);
    // last trailer at 9, spacing of one fast period after the first close
    second_close = close_edge + 24;
    expect_record(second_close + LATENCY, record(opening, 12'd100, 12'd3, 3'b111, 1'b1));

    late_edge = 40;
    columns[0] = 8'd60;
    put_packet(3, late_edge, closing, columns, 4'd7, 1'b1);
    expect_flags(late_edge + 4, 8'h04);
    last_edge = second_close + LATENCY + 40;
  endtask

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    $display("run %s, clk_bx3 period %0.4f ns", test_name, fast_period);
    power_on_resets(8);

    case (test_name)
      "reset_held_slot": setup_reset_held_slot();
      "taken_slot": setup_taken_slot();
      default: fail($sformatf("unknown run '%s'", test_name));
    endcase

    if (errors == 0) begin
      run_traffic();
      check_status();
    end

    checks++;
    if (checks < MIN_CHECKS)
      fail($sformatf("only %0d checks ran", checks));
    $display("%0d checks, %0d errors", checks, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
