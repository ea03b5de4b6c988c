// Directed runs of tsf_slice for slot, packet, mode switch and reset cases that the vectors leave out, selected by
// +test=NAME
module tsf_slice_extra_tb;

  localparam real WATCHDOG_US = 400.0;
  localparam string VERDICT = "BENCH";
  localparam logic [11:0] ADDR_SLICE = 12'h00C;
  localparam logic [11:0] ADDR_ERR_MASK = 12'h014;
  localparam logic [11:0] ADDR_ERR_STATUS = 12'h018;
  localparam logic [11:0] ADDR_WIN_X = 12'h028;
  localparam logic [31:0] TIMEOUT_RESET = 32'd200;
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

  // Edges count from 0 on clk_bx3, or on clk_bx2 once a run has switched to slow mode. rst_n falls just after edge
  // reset_edge - 1 and rises half a period after edge release_edge - 1, as the main testbench drives it.
  bit traffic_slow = 1'b0;

  task automatic wait_traffic_edge();
    if (traffic_slow)
      @(posedge clk_bx2);
    else
      @(posedge clk_bx3);
  endtask

  task automatic run_traffic();
    wait_traffic_edge();
    #(DRIVE_DELAY);
    drive_words(0);
    for (int at_edge = 0; at_edge <= last_edge; at_edge++) begin
      wait_traffic_edge();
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

  // register access
  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    apb_access(1'b1, address, data, 1'b0, rdata);
  endtask

  task automatic switch_mode(input bit slow);
    logic [31:0] rdata;
    write_register(ADDR_MODE, {31'h0, slow});
    for (int polls = 0; polls < 100; polls++) begin
      apb_access(1'b0, ADDR_STATUS, 32'h0, 1'b0, rdata);
      if (rdata === {31'h0, slow})
        return;
    end
    fail($sformatf("STATUS still reads %h after a switch to mode %0d", rdata, slow));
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

  // Event 0xA0 (slot 20) closes at C = T = 4 and leaves its last-closed mark once the close takes effect. Late 0xA0
  // packets at 20, after the readout has freed the slot, and at 31, one edge after a y1 header of 0x20 opens slot 4
  // (half a turn ahead) at 30, must be dropped with flag 2. The y2 header of 0x20 at 31 joins that event without
  // opening the slot. An x3 header of 0xA0 at 32, two edges after the opening header, no longer sees the mark and
  // opens slot 20 for the next turn of the event counter, which then closes by its timeout without records.
  task automatic setup_taken_slot();
    logic [7:0] closing;
    logic [7:0] opening;
    logic [7:0] columns [$];
    int close_edge;
    int open_edge;
    int second_close;
    int next_turn;
    closing = {5'd20, 3'd0};
    opening = {5'd4, 3'd0};

    columns.push_back(8'd60);
    for (int plane = 0; plane < PLANES; plane++)
      put_packet(plane, 2, closing, columns, 4'd7, 1'b1);
    close_edge = 4;
    expect_record(close_edge + LATENCY, record(closing, 12'd60, 12'd7, 3'b111, 1'b1));

    put_packet(2, 20, closing, columns, 4'd7, 1'b1);
    expect_flags(24, 8'h04);

    open_edge = 30;
    put_packet(3, open_edge + 1, closing, columns, 4'd7, 1'b1);
    expect_flags(open_edge + 5, 8'h04);
    next_turn = open_edge + 2;
    put_packet(5, next_turn, closing, columns, 4'd7, 1'b1);
    expect_flags(next_turn + 200 + LATENCY, 8'h08);

    columns[0] = 8'd100;
    put_packet(0, open_edge, opening, columns, 4'd3, 1'b1);
    put_packet(1, open_edge + 1, opening, columns, 4'd3, 1'b1);
    put_packet(2, open_edge + 2, opening, columns, 4'd3, 1'b1);
    put_packet(4, open_edge + 2, opening, columns, 4'd3, 1'b1);
    put_packet(3, open_edge + 4, opening, columns, 4'd3, 1'b1);
    put_packet(5, open_edge + 5, opening, columns, 4'd3, 1'b1);
    second_close = open_edge + 7;
    expect_record(second_close + LATENCY, record(opening, 12'd100, 12'd3, 3'b111, 1'b1));
    last_edge = next_turn + 200 + LATENCY + 40;
  endtask

  // Slots 20 (0xA0) and 4 (0x20) open at one edge, so slot 20 must not count slot 4 as opened since its own
  // opening. The y2 header of 0x20 comes one edge after the y1 header and still finds slot 4 free at its decode,
  // but slot 4 is open when its request reaches the slot table, which must not count as another opening either.
  // 0x20 closes at C = T = 8 and 0xA0 at 32, after the spacing, and 0xA0 leaves its last-closed mark. A late y3
  // packet of 0xA0 at 56, after the readout has freed the slot and with slot 4 not opened again, is dropped with
  // flag 2 and opens nothing.
  task automatic setup_late_mark_partner();
    logic [7:0] marked;
    logic [7:0] partner;
    logic [7:0] marked_columns [$];
    logic [7:0] partner_columns [$];
    int late_edge;
    marked = {5'd20, 3'd0};
    partner = {5'd4, 3'd0};
    marked_columns.push_back(8'd60);
    partner_columns.push_back(8'd100);

    put_packet(0, 2, partner, partner_columns, 4'd3, 1'b1);
    put_packet(1, 3, partner, partner_columns, 4'd3, 1'b1);
    for (int plane = 2; plane < PLANES; plane++) begin
      put_packet(plane, 2, marked, marked_columns, 4'd7, 1'b1);
      put_packet(plane, 6, partner, partner_columns, 4'd3, 1'b1);
    end
    put_packet(0, 10, marked, marked_columns, 4'd7, 1'b1);
    put_packet(1, 10, marked, marked_columns, 4'd7, 1'b1);
    expect_record(8 + LATENCY, record(partner, 12'd100, 12'd3, 3'b111, 1'b1));
    expect_record(32 + LATENCY, record(marked, 12'd60, 12'd7, 3'b111, 1'b1));

    late_edge = 56;
    put_packet(2, late_edge, marked, marked_columns, 4'd7, 1'b1);
    expect_flags(late_edge + 4, 8'h04);
    last_edge = late_edge + 200 + LATENCY + 40;
  endtask

  // Outside a mode switch window x3 sends no trailer for 0x08, so its header of 0x10 meets an accepted packet and is
  // dropped with flag 7. The 0x10 hit is then checked against 0x08 (flag 0), and the 0x10 trailer ends the 0x08 packet
  // with flag 7 and marks x3 done, so 0x08 completes at that trailer and 0x10 by its timeout without x3. On x2 a header
  // for another slice is dropped with flag 7, and the header of 0x10 ends that packet without a flag and is taken. On
  // y1 a second header of 0x10 inside its own packet is dropped with flag 7, and the packet goes on.
  task automatic setup_missing_trailer();
    logic [7:0] first;
    logic [7:0] second;
    logic [7:0] columns [$];
    int first_close;
    int second_close;
    first = {5'd1, 3'd0};
    second = {5'd2, 3'd0};

    columns.push_back(8'd50);
    for (int plane = 0; plane < PLANES; plane++)
      put_packet(plane, 2, first, columns, 4'd4, plane != 5);

    // x2: header of slice 3
    put_word(6, 4, header({5'd3, 3'd3}));
    expect_flags(6 + 4, 8'h80);

    columns[0] = 8'd90;
    for (int plane = 1; plane < PLANES; plane++)
      put_packet(plane, 10, second, columns, 4'd6, 1'b1);
    put_word(10, 0, header(second));
    put_word(11, 0, header(second));
    put_word(12, 0, hit(second, 8'd90, 4'd6));
    put_word(13, 0, trailer(second));

    // x3: header, hit and trailer of 0x10 in the open 0x08 packet
    expect_flags(10 + 4, 8'h80);
    expect_flags(11 + 4, 8'h01);
    expect_flags(12 + 4, 8'h80);

    // y1: second header
    expect_flags(11 + 4, 8'h80);

    first_close = 12;
    expect_record(first_close + LATENCY, record(first, 12'd50, 12'd4, 3'b111, 1'b1));
    second_close = 10 + 200;
    expect_record(second_close + LATENCY, record(second, 12'd90, 12'd6, 3'b011, 1'b1));
    expect_flags(second_close + LATENCY, 8'h08);
    last_edge = second_close + LATENCY + 40;
  endtask

  // Slow mode, TIMEOUT 255 and x3 silent, so every event closes by its timeout at W + 255, exactly when the header of
  // the event half a turn later opens the partner slot at W + 256. The close of slot s and the opening of slot
  // s XOR 16 then take effect at one edge, which must leave no last-closed mark. Event k has number 8k mod 256, so
  // events 32 to 79 reuse the slots and numbers of events 0 to 47, and each must be taken, close with flag 3 and
  // leave its record.
  task automatic setup_late_mark_slow();
    logic [7:0] number;
    logic [7:0] columns [$];
    int header_edge;
    int close_edge;
    write_register(ADDR_TIMEOUT, 32'd255);
    switch_mode(1'b1);
    traffic_slow = 1'b1;

    columns.push_back(8'd0);
    for (int index = 0; index < 80; index++) begin
      number = 8'(8 * index);
      header_edge = 2 + 16 * index;
      columns[0] = 8'(20 + 20 * (index % 8));
      for (int plane = 0; plane < 5; plane++)
        put_packet(plane, header_edge, number, columns, 4'(index % 16), 1'b1);
      close_edge = header_edge + 255;
      expect_record(close_edge + LATENCY, record(number, 12'(columns[0]), 12'(index % 16), 3'b011, 1'b1));
      expect_flags(close_edge + LATENCY, 8'h08);
    end
    last_edge = close_edge + LATENCY + 40;
  endtask

  // Fast mode, TIMEOUT 255 and x3 silent. Each burst of eight events opens within 24 edges, once every 192 edges, so
  // the events time out 3 edges apart and the close spacing of 24 holds the last of each burst back by 147 edges. Its
  // close then takes effect after the event of the partner slot, two bursts later, has opened, which must leave no
  // last-closed mark: the event of the same number four bursts later must be taken.
  task automatic setup_late_mark_backlog();
    logic [7:0] number;
    logic [7:0] columns [$];
    int index;
    int header_edge;
    int close_edge;
    write_register(ADDR_TIMEOUT, 32'd255);

    columns.push_back(8'd0);
    for (int burst = 0; burst < 6; burst++) begin
      for (int member = 0; member < 8; member++) begin
        index = 8 * burst + member;
        number = 8'(8 * index);
        header_edge = 2 + 192 * burst + 3 * member;
        columns[0] = 8'(20 + 20 * member);
        for (int plane = 0; plane < 5; plane++)
          put_packet(plane, header_edge, number, columns, 4'(index % 16), 1'b1);
        close_edge = 2 + 192 * burst + 255 + 24 * member;
        expect_record(close_edge + LATENCY, record(number, 12'(columns[0]), 12'(index % 16), 3'b011, 1'b1));
        expect_flags(close_edge + LATENCY, 8'h08);
      end
    end
    last_edge = close_edge + LATENCY + 40;
  endtask

  // TIMEOUT 100. Events 0x08 (slot 1) and 0x10 (slot 2) send 16 y1 hits and close by their timeout. Late packets of
  // 0x08 at C + 3, C + 5 and C + 8 and of 0x10 at C + 5 come while the readout still holds the slot closed and must be
  // dropped with flag 2. The partner 0x88 opens before the close of 0x08, so that close sets no last-closed mark, and
  // the partner 0x90 opens at C + 2 of 0x10 and clears the mark left by its close.
  task automatic setup_late_closed();
    logic [7:0] first;
    logic [7:0] first_partner;
    logic [7:0] second;
    logic [7:0] second_partner;
    logic [7:0] seed_columns [$];
    logic [7:0] columns [$];
    int first_close;
    int first_partner_close;
    int second_close;
    int second_partner_edge;
    int second_partner_close;
    first = {5'd1, 3'd0};
    first_partner = {5'd17, 3'd0};
    second = {5'd2, 3'd0};
    second_partner = {5'd18, 3'd0};
    write_register(ADDR_TIMEOUT, 32'd100);

    // Sixteen single-hit y1 clusters give 16 seeds and no pair, so the events send no records.
    for (int index = 0; index < 16; index++)
      seed_columns.push_back(8'(20 + 10 * index));
    columns.push_back(8'd60);

    // slot 1, partner opened before the close
    put_packet(0, 2, first, seed_columns, 4'd7, 1'b1);
    put_packet(1, 52, first_partner, columns, 4'd7, 1'b1);
    first_close = 2 + 100;
    expect_flags(first_close + LATENCY, 8'h08);
    first_partner_close = 52 + 100;
    expect_flags(first_partner_close + LATENCY, 8'h08);

    put_packet(3, first_close + 3, first, columns, 4'd7, 1'b1);
    expect_flags(first_close + 7, 8'h04);
    put_packet(4, first_close + 5, first, columns, 4'd7, 1'b1);
    expect_flags(first_close + 9, 8'h04);
    put_packet(5, first_close + 8, first, columns, 4'd7, 1'b1);
    expect_flags(first_close + 12, 8'h04);

    // slot 2, partner opened at C + 2, after the close has set the mark
    put_packet(0, 80, second, seed_columns, 4'd9, 1'b1);
    second_close = 80 + 100;
    expect_flags(second_close + LATENCY, 8'h08);
    second_partner_edge = second_close + 2;
    put_packet(1, second_partner_edge, second_partner, columns, 4'd9, 1'b1);
    second_partner_close = second_partner_edge + 100;
    expect_flags(second_partner_close + LATENCY, 8'h08);

    put_packet(3, second_partner_edge + 3, second, columns, 4'd9, 1'b1);
    expect_flags(second_partner_edge + 7, 8'h04);
    last_edge = second_partner_close + LATENCY + 40;
  endtask

  // port clock edges
  // core_clk is not a port, and its stop in a switch shows at no port. Once a switch to slow mode has restarted the
  // core, every clk_bx2 edge is a core edge, so the switch runs index outputs by clk_bx2 edge. Until STATUS shows the
  // window closed they only require quiet outputs, at every edge of either clock.
  int slow_edge = 0;
  real fast_edge_ns = -1.0;
  bit quiet_watch = 1'b0;
  bit slow_watch = 1'b0;
  logic seen_valid [int];
  logic [63:0] seen_data [int];
  logic [7:0] seen_flags [int];

  task automatic check_quiet(input string clock_name);
    checks++;
    if (seg_valid !== 1'b0 || seg_data !== 64'h0 || err_flags !== 8'h00)
      fail($sformatf("%s edge before the window was seen closed: seg_valid %b seg_data %h err_flags %h", clock_name,
                     seg_valid, seg_data, err_flags));
  endtask

  always @(posedge clk_bx3) begin
    fast_edge_ns = $realtime;
    if (quiet_watch)
      check_quiet("clk_bx3");
  end

  always @(posedge clk_bx2) begin
    slow_edge++;
    if (quiet_watch)
      check_quiet("clk_bx2");
    if (slow_watch) begin
      seen_valid[slow_edge - 1] = seg_valid;
      seen_data[slow_edge - 1] = seg_data;
      seen_flags[slow_edge - 1] = err_flags;
    end
  end

  task automatic check_slow_outputs(input int first, input int last);
    logic expect_valid;
    logic [63:0] expect_data;
    logic [7:0] expect_flag_bits;
    for (int port_edge = first; port_edge <= last; port_edge++) begin
      expect_valid = record_at.exists(port_edge);
      expect_data = expect_valid ? record_at[port_edge] : 64'h0;
      expect_flag_bits = flags_at.exists(port_edge) ? flags_at[port_edge] : 8'h00;
      checks++;
      if (!seen_valid.exists(port_edge)) begin
        fail($sformatf("clk_bx2 edge %0d was never seen", port_edge));
        break;
      end
      if (seen_valid[port_edge] !== expect_valid || seen_data[port_edge] !== expect_data)
        fail($sformatf("clk_bx2 edge %0d: seg_valid %b seg_data %h, expected %b %h", port_edge, seen_valid[port_edge],
                       seen_data[port_edge], expect_valid, expect_data));
      if (seen_flags[port_edge] !== expect_flag_bits)
        fail($sformatf("clk_bx2 edge %0d: err_flags %h, expected %h", port_edge, seen_flags[port_edge],
                       expect_flag_bits));
    end
  endtask

  // One word per listed plane for one sender cycle, taken at the next edge of the sender clock.
  bit sender_slow = 1'b0;

  task automatic send_words(input logic [31:0] words [PLANES], input logic [PLANES-1:0] planes);
    for (int plane = 0; plane < PLANES; plane++) begin
      hit_valid[plane] = planes[plane];
      hit_data[plane] = planes[plane] ? words[plane] : $urandom;
    end
    if (sender_slow)
      @(posedge clk_bx2);
    else
      @(posedge clk_bx3);
    #(DRIVE_DELAY);
    hit_valid = '0;
  endtask

  task automatic send_packet_start(input logic [7:0] number, input logic [7:0] columns [$], input logic [3:0] row);
    logic [31:0] words [PLANES];
    foreach (words[plane])
      words[plane] = header(number);
    send_words(words, '1);
    foreach (columns[index]) begin
      foreach (words[plane])
        words[plane] = hit(number, columns[index], row);
      send_words(words, '1);
    end
  endtask

  // Fast to slow with event 0x17 (slot 2) open on every plane. The senders stay on clk_bx3 until 40 ns after the
  // MODE write is answered, then move to clk_bx2. Counting clk_bx3 edges from the write's setup phase, y1 to x2 send
  // the trailer of 0x17 at edges 3 to 7, before core_clk stops, and x3 at edge 11, which falls in the stop with the
  // clock phases of this run. A sampled x3 trailer would complete 0x17 at once, before 0x1F comes and without flag 3,
  // and the run reports that as a failure of its setup. Forty clk_bx2 edges after STATUS reads the window closed,
  // event 0x1F (slot 3) is sent whole on every plane. With TIMEOUT 60 the close of 0x17 has cut x3's packet by then,
  // and with 200 that packet is still open.
  //
  // 0x1F had no word in the window, so it must complete at its sixth trailer (T) with no flag for its words, close at
  // C = T and send its full records without a flag at C + 72. The run checks that no close spacing after 0x17 applies.
  // The timeout of 0x17 counts core edges of both clocks, so where its close falls is not fixed at the ports. Its
  // records are found by event number and must carry flags 3 and 7, and flag 2 with TIMEOUT 60, whose close cuts
  // x3's packet. With TIMEOUT 200 they follow those of 0x1F by at least the slow spacing of 16.
  //
  // With resend_x1, x1 also holds back its last hit and its trailer, so its packet of 0x17 is open through the
  // window. Four clk_bx2 edges after first_edge it sends a second header of 0x17, which must raise flag 7 and leave
  // the packet going on, then the held hit and the trailer. 0x17 keeps all three x1 hits and with them the records
  // confirmed in x1. A header that restarted the packet would put the hit at the start of the slot and leave x1
  // with one hit.
  task automatic run_switch_lost_trailer(input int timeout_value, input bit resend_x1);
    logic [7:0] old_number;
    logic [7:0] new_number;
    logic [7:0] old_columns [$];
    logic [7:0] new_columns [$];
    logic [31:0] words [PLANES];
    logic [31:0] rdata;
    logic [7:0] old_flags;
    logic slverr;
    bit abandoned;
    bit answered;
    int cycles;
    int trailer_edges [PLANES];
    int first_edge;
    int resend_edge;
    int header_edge;
    int trailer_edge;
    int old_records;
    int old_close;
    int final_edge;
    real answered_ns;
    old_number = 8'h17;
    new_number = 8'h1F;
    old_columns = '{8'd30, 8'd70, 8'd110};
    new_columns = '{8'd40, 8'd80, 8'd120};
    trailer_edges = '{3, 4, 5, 6, 7, 11};
    if (resend_x1)
      trailer_edges[3] = 0;

    write_register(ADDR_SLICE, 32'd7);
    write_register(ADDR_TIMEOUT, 32'(timeout_value));
    quiet_watch = 1'b1;
    @(posedge clk_bx3);
    #(DRIVE_DELAY);
    foreach (words[plane])
      words[plane] = header(old_number);
    send_words(words, '1);
    foreach (old_columns[index]) begin
      foreach (words[plane])
        words[plane] = hit(old_number, old_columns[index], 4'd9);
      send_words(words, resend_x1 && index == old_columns.size() - 1 ? 6'b110111 : 6'b111111);
    end

    // MODE write and the trailers of 0x17 on clk_bx3
    answered = 1'b0;
    fork
      begin
        apb_transfer(1'b1, ADDR_MODE, 32'h1, rdata, slverr, abandoned, cycles);
        answered_ns = $realtime;
        answered = 1'b1;
      end
    join_none
    wait (apb_sel === 1'b1);
    for (int plane = 0; plane < PLANES; plane++)
      hit_data[plane] = trailer(old_number);
    for (int fast_edge = 1; fast_edge <= trailer_edges[PLANES - 1]; fast_edge++) begin
      for (int plane = 0; plane < PLANES; plane++)
        hit_valid[plane] = trailer_edges[plane] == fast_edge;
      @(posedge clk_bx3);
      #(DRIVE_DELAY);
    end
    hit_valid = '0;
    wait (answered);
    checks++;
    if (slverr !== 1'b0 || abandoned)
      fail("the MODE write failed");
    if ($realtime < answered_ns + 40.0)
      #(answered_ns + 40.0 - $realtime);
    sender_slow = 1'b1;

    // window closed
    for (int polls = 0; polls < 100; polls++) begin
      apb_access(1'b0, ADDR_STATUS, 32'h0, 1'b0, rdata);
      if (rdata === 32'h1)
        break;
    end
    checks++;
    if (rdata !== 32'h1)
      fail($sformatf("STATUS still reads %h after the switch to slow mode", rdata));
    @(posedge clk_bx2);
    #(DRIVE_DELAY);
    quiet_watch = 1'b0;
    slow_watch = 1'b1;
    first_edge = slow_edge;

    // x1: second header of 0x17, the held hit and the trailer
    if (resend_x1) begin
      repeat (4) @(posedge clk_bx2);
      #(DRIVE_DELAY);
      resend_edge = slow_edge + 1;
      words[3] = header(old_number);
      send_words(words, 6'b001000);
      words[3] = hit(old_number, old_columns[old_columns.size() - 1], 4'd9);
      send_words(words, 6'b001000);
      words[3] = trailer(old_number);
      send_words(words, 6'b001000);
      expect_flags(resend_edge + 4, 8'h80);
    end

    // the next event, whole on every plane
    repeat (40) @(posedge clk_bx2);
    #(DRIVE_DELAY);
    header_edge = slow_edge + 1;
    send_packet_start(new_number, new_columns, 4'd11);
    foreach (words[plane])
      words[plane] = trailer(new_number);
    send_words(words, '1);
    trailer_edge = header_edge + new_columns.size() + 1;
    foreach (new_columns[index])
      expect_record(trailer_edge + LATENCY + index, record(new_number, 12'(new_columns[index]), 12'd11, 3'b111,
                                                          index == new_columns.size() - 1));

    // Far enough for a close of 0x17 by its timeout, or held back by the spacing, and for a timeout close of 0x1F.
    final_edge = first_edge + timeout_value;
    if (final_edge < trailer_edge + 16)
      final_edge = trailer_edge + 16;
    if (final_edge < header_edge + timeout_value)
      final_edge = header_edge + timeout_value;
    final_edge = final_edge + LATENCY + 40;
    wait (slow_edge > final_edge + 1);
    slow_watch = 1'b0;

    // records of 0x17
    old_records = -1;
    for (int port_edge = first_edge; port_edge <= final_edge && old_records < 0; port_edge++)
      if (seen_valid[port_edge] === 1'b1 && seen_data[port_edge][63:56] === old_number)
        old_records = port_edge;
    checks++;
    if (old_records < 0) begin
      fail($sformatf("no record of event %h left the slice", old_number));
    end else begin
      // Counted back from its records, the close of 0x17 is exact in clk_bx2 edges when it falls after the
      // restart, and compares right with header_edge in any case.
      old_close = old_records - LATENCY;
      old_flags = seen_flags[old_records];
      if (!old_flags[3] && old_close < header_edge)
        fail($sformatf("setup: event %h closed without flag 3 before event %h came, so x3's trailer was sampled and not lost in the clock stop",
                       old_number, new_number));
      if (timeout_value < 100) begin
        if (old_close + 2 >= header_edge)
          fail($sformatf("setup: event %h had not closed when the header of %h came", old_number, new_number));
        if (old_close + 16 > trailer_edge)
          fail($sformatf("setup: the close spacing after event %h holds %h back", old_number, new_number));
        expect_flags(old_records, 8'h8C);
      end else begin
        if (old_close < header_edge)
          fail($sformatf("setup: event %h had closed when the header of %h came", old_number, new_number));
        if (old_close < trailer_edge + 16)
          fail($sformatf("event %h closes at clk_bx2 edge %0d, less than 16 edges after event %h at %0d", old_number,
                         old_close, new_number, trailer_edge));
        expect_flags(old_records, 8'h88);
      end
      checks++;
      if (old_flags !== flags_at[old_records])
        fail($sformatf("event %h leaves with flags %h, expected %h", old_number, old_flags, flags_at[old_records]));
      foreach (old_columns[index]) begin
        if (record_at.exists(old_records + index))
          fail($sformatf("event %h leaves at clk_bx2 edge %0d, where the records of %h are due", old_number,
                         old_records + index, new_number));
        else
          expect_record(old_records + index, record(old_number, 12'(old_columns[index]), 12'd9, 3'b111,
                                                    index == old_columns.size() - 1));
      end
    end
    $display("event %h: records from clk_bx2 edge %0d; event %h: header at %0d, trailers at %0d, records expected from %0d",
             old_number, old_records, new_number, header_edge, trailer_edge, trailer_edge + LATENCY);
    check_slow_outputs(first_edge, final_edge);
  endtask

  // APB transfer with a reset pulse inside it
  // The pulse falls fall_ns after the edge that starts the access phase, and only while the transfer is still open.
  int transfer_serial = 0;
  bit transfer_open = 1'b0;
  bit pulse_applied = 1'b0;
  real access_ns = 0.0;
  real access_phase_ns = 0.0;

  task automatic apb_pulsed_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                                     input bit apb_reset, input real fall_ns, input real width_ns,
                                     output logic [31:0] rdata, output logic slverr, output bit abandoned);
    int serial;
    int cycles;
    abandoned = 1'b0;
    rdata = '0;
    slverr = 1'b0;
    cycles = 0;
    pulse_applied = 1'b0;
    transfer_serial++;
    serial = transfer_serial;
    @(posedge pclk);
    #(DRIVE_DELAY);
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = write;
    apb_addr = address;
    apb_wdata = data;
    @(posedge pclk);
    access_ns = $realtime;
    access_phase_ns = access_ns - fast_edge_ns;
    transfer_open = 1'b1;
    fork
      begin
        #(fall_ns);
        if (transfer_open && transfer_serial == serial) begin
          pulse_applied = 1'b1;
          if (apb_reset)
            presetn = 1'b0;
          else
            rst_n = 1'b0;
          #(width_ns);
          if (apb_reset)
            presetn = 1'b1;
          else
            rst_n = 1'b1;
        end
      end
    join_none
    #(DRIVE_DELAY);
    apb_enable = 1'b1;
    forever begin
      @(posedge pclk);
      if (!presetn) begin
        abandoned = 1'b1;
        break;
      end
      cycles++;
      if (apb_ready === 1'b1) begin
        rdata = apb_rdata;
        slverr = apb_slverr;
        break;
      end
      if (apb_ready !== 1'b0)
        fail($sformatf("apb_ready is %b in an access phase", apb_ready));
      if (cycles > 400) begin
        fail($sformatf("APB access to %h never completed", address));
        break;
      end
    end
    transfer_open = 1'b0;
    #(DRIVE_DELAY);
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'b0;
    apb_addr = 12'($urandom);
    apb_wdata = $urandom;
  endtask

  task automatic recover_core();
    rst_n = 1'b0;
    #(100.0);
    rst_n = 1'b1;
    repeat (12) @(posedge pclk);
  endtask

  // Writes of MODE, ERR_MASK and WIN_X, each with rst_n low for 0.5 to 60 ns from 0.5 to 12.5 ns into the access
  // phase. Every write must end with apb_slverr and leave its register at the reset value, with the slice in fast
  // mode and no switch window open.
  task automatic run_reset_cut_write();
    logic [11:0] addresses [3];
    logic [31:0] values [3];
    string names [3];
    real widths [14];
    logic [31:0] rdata;
    logic [31:0] status;
    logic slverr;
    bit abandoned;
    bit bad;
    int points;
    int kept [3];
    addresses = '{ADDR_MODE, ADDR_ERR_MASK, ADDR_WIN_X};
    values = '{32'h1, 32'h6F, 32'h0ABC_0DEF};
    names = '{"MODE", "ERR_MASK", "WIN_X"};
    widths = '{0.5, 1.1, 2.0, 2.8, 4.0, 5.5, 7.0, 9.0, 11.0, 13.7, 18.0, 25.0, 40.0, 60.0};
    points = 0;
    kept = '{0, 0, 0};

    foreach (addresses[register]) begin
      for (int fall = 0; fall < 7; fall++) begin
        foreach (widths[width]) begin
          apb_pulsed_transfer(1'b1, addresses[register], values[register], 1'b0, 0.5 + 2.0 * fall,
                              widths[width], rdata, slverr, abandoned);
          wait (rst_n === 1'b1);
          repeat (12) @(posedge pclk);
          points++;
          bad = 1'b0;
          checks++;
          if (abandoned || slverr !== 1'b1) begin
            fail($sformatf("%s write with rst_n low %0.1f ns from %0.1f ns into the access phase ended with apb_slverr %b",
                           names[register], widths[width], 0.5 + 2.0 * fall, slverr));
            bad = 1'b1;
          end
          apb_access(1'b0, addresses[register], 32'h0, 1'b0, rdata);
          checks++;
          if (rdata !== 32'h0) begin
            fail($sformatf("%s reads %h after a write of %h with rst_n low %0.1f ns from %0.1f ns into the access phase, expected its reset value 0",
                           names[register], rdata, values[register], widths[width], 0.5 + 2.0 * fall));
            bad = 1'b1;
          end
          apb_access(1'b0, ADDR_STATUS, 32'h0, 1'b0, status);
          checks++;
          if (status !== 32'h0) begin
            fail($sformatf("STATUS reads %h after a %s write with rst_n low %0.1f ns from %0.1f ns into the access phase",
                           status, names[register], widths[width], 0.5 + 2.0 * fall));
            bad = 1'b1;
          end
          if (bad) begin
            $display("%s write, rst_n low %0.1f ns from %0.1f ns: apb_slverr %b, reads %h, STATUS %h", names[register],
                     widths[width], 0.5 + 2.0 * fall, slverr, rdata, status);
            kept[register]++;
            recover_core();
          end
        end
      end
    end
    $display("%0d writes cut by rst_n; %0d of MODE, %0d of ERR_MASK and %0d of WIN_X took effect or ended without apb_slverr",
             points, kept[0], kept[1], kept[2]);
  endtask

  // Reads of TIMEOUT (200) with rst_n falling every 0.5 ns from 0.5 to 100 ns into the access phase, which covers
  // the longest read, and held low for 150 ns. Each read must end with apb_slverr and apb_rdata 0, or normally with
  // 200. A read that completed before the fall must have ended normally with 200.
  task automatic run_reset_cut_read();
    logic [31:0] rdata;
    logic slverr;
    bit abandoned;
    real fall;
    string outcome;
    int normal = 0;
    int refused = 0;
    int done = 0;
    for (int point = 1; point <= 200; point++) begin
      fall = 0.5 * point;
      apb_pulsed_transfer(1'b0, ADDR_TIMEOUT, 32'h0, 1'b0, fall, 150.0, rdata, slverr, abandoned);
      outcome = abandoned ? "abandoned" : slverr === 1'b1 ? "apb_slverr" : "normal";
      checks++;
      if (!pulse_applied) begin
        $display("rst_n at %5.1f ns: the read had completed, %s, apb_rdata %h", fall, outcome, rdata);
        if (slverr === 1'b0 && rdata === TIMEOUT_RESET && !abandoned)
          done++;
        else
          fail($sformatf("TIMEOUT read ended %s with apb_rdata %h before rst_n fell", outcome, rdata));
      end else begin
        wait (rst_n === 1'b1);
        $display("rst_n at %5.1f ns: %s, apb_rdata %h", fall, outcome, rdata);
        if (!abandoned && slverr === 1'b1 && rdata === 32'h0)
          refused++;
        else if (!abandoned && slverr === 1'b0 && rdata === TIMEOUT_RESET)
          normal++;
        else
          fail($sformatf("TIMEOUT read with rst_n falling %0.1f ns into the access phase ended %s with apb_rdata %h",
                         fall, outcome, rdata));
      end
      repeat (12) @(posedge pclk);
    end
    $display("%0d reads cut by rst_n ended with apb_slverr, %0d normally with %0d; %0d completed before the fall",
             refused, normal, TIMEOUT_RESET, done);
  endtask

  // Flags 0 and 7: an event on every plane with a hit of another time tag on y1 and a reserved word on y2. The event
  // completes at its trailers and, with no hit stored, sends no record.
  task automatic raise_flags(input logic [7:0] number);
    logic [31:0] words [PLANES];
    foreach (words[plane])
      words[plane] = header(number);
    send_words(words, '1);
    words[0] = hit(number ^ 8'h01, 8'd10, 4'd1);
    words[1] = {2'b10, 30'h0};
    send_words(words, 6'b000011);
    foreach (words[plane])
      words[plane] = trailer(number);
    send_words(words, '1);
  endtask

  // ERR_STATUS writes of 0xFF with presetn low for three pclk cycles from 1 ns after the pclk edge that samples the
  // setup phase. With the APB side idle, that edge raises the request to the core, which then takes the write in
  // every case of zero-delay simulation. A take of cleared fields (address 0, a read) shows at no port, so flags 0
  // and 7 are set first and must read cleared after the release. The 30 writes start at shifting phases of pclk
  // against clk_bx3, the core clock in fast mode.
  task automatic run_apb_reset_cut_write();
    logic [31:0] rdata;
    logic [31:0] status;
    logic slverr;
    bit abandoned;
    real phase_low = 100.0;
    real phase_high = -1.0;
    int cleared = 0;
    for (int trial = 0; trial < 30; trial++) begin
      raise_flags({5'(trial), 3'd0});
      repeat (8) @(posedge pclk);
      apb_access(1'b0, ADDR_ERR_STATUS, 32'h0, 1'b0, status);
      checks++;
      if (status !== 32'h81)
        fail($sformatf("setup: ERR_STATUS reads %h before the cut write, expected 00000081", status));

      // idle APB side, so that the sampling edge raises the request
      repeat (6 + trial % 4) @(posedge pclk);
      apb_pulsed_transfer(1'b1, ADDR_ERR_STATUS, 32'hFF, 1'b1, 1.0, 3.0 * PCLK_PERIOD, rdata, slverr, abandoned);
      checks++;
      if (!pulse_applied || !abandoned)
        fail("setup: presetn did not cut the ERR_STATUS write");
      if (access_phase_ns < phase_low)
        phase_low = access_phase_ns;
      if (access_phase_ns > phase_high)
        phase_high = access_phase_ns;
      wait (presetn === 1'b1);
      repeat (4) @(posedge pclk);

      apb_access(1'b0, ADDR_ERR_STATUS, 32'h0, 1'b0, status);
      checks++;
      if (status === 32'h0)
        cleared++;
      else
        fail($sformatf("ERR_STATUS reads %h after a write of ff cut by presetn, request %0.2f ns after a clk_bx3 edge: the core did not take the write as issued",
                       status, access_phase_ns));
      apb_access(1'b0, ADDR_TIMEOUT, 32'h0, 1'b0, rdata);
      checks++;
      if (rdata !== TIMEOUT_RESET)
        fail($sformatf("TIMEOUT reads %h after an ERR_STATUS write cut by presetn", rdata));
      $display("request %0.2f ns after a clk_bx3 edge: ERR_STATUS %h, TIMEOUT %0d", access_phase_ns, status, rdata);
    end
    $display("30 ERR_STATUS writes cut by presetn, %0d taken as issued; requests %0.2f to %0.2f ns after a clk_bx3 edge",
             cleared, phase_low, phase_high);
  endtask

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    $display("run %s, clk_bx3 period %0.4f ns", test_name, fast_period);
    power_on_resets(8);

    case (test_name)
      "reset_held_slot": setup_reset_held_slot();
      "taken_slot": setup_taken_slot();
      "late_mark_partner": setup_late_mark_partner();
      "missing_trailer": setup_missing_trailer();
      "late_mark_slow": setup_late_mark_slow();
      "late_mark_backlog": setup_late_mark_backlog();
      "late_closed": setup_late_closed();
      "switch_lost_trailer", "switch_lost_trailer_open", "reset_cut_write", "reset_cut_read", "apb_reset_cut_write": ;
      default: fail($sformatf("unknown run '%s'", test_name));
    endcase

    if (errors == 0) begin
      case (test_name)
        "switch_lost_trailer": run_switch_lost_trailer(60, 1'b0);
        "switch_lost_trailer_open": run_switch_lost_trailer(200, 1'b1);
        "reset_cut_write": run_reset_cut_write();
        "reset_cut_read": run_reset_cut_read();
        "apb_reset_cut_write": run_apb_reset_cut_write();
        default: run_traffic();
      endcase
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
