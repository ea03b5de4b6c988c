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

  // core edges
  // A mode switch stops core_clk, which no port shows, so the switch runs count edges at the clock mux output inside
  // the slice and keep what the hit ports and the outputs hold at each of them.
  int core_edge = 0;
  real core_edge_ns = -1.0;
  bit core_watch = 1'b0;
  logic seen_valid [int];
  logic [63:0] seen_data [int];
  logic [7:0] seen_flags [int];
  int first_header [int];
  int last_trailer [int];
  int trailer_total [int];
  bit trailer_taken [int];

  always @(posedge dut.core_clk) begin
    logic [31:0] word;
    core_edge++;
    core_edge_ns = $realtime;
    if (core_watch) begin
      seen_valid[core_edge - 1] = seg_valid;
      seen_data[core_edge - 1] = seg_data;
      seen_flags[core_edge - 1] = err_flags;
      for (int plane = 0; plane < PLANES; plane++) begin
        if (hit_valid[plane] === 1'b1) begin
          word = hit_data[plane];
          if (word[31:30] == 2'b01 && !first_header.exists(word[29:22]))
            first_header[word[29:22]] = core_edge;
          if (word[31:30] == 2'b11) begin
            trailer_total[word[29:22]] = (trailer_total.exists(word[29:22]) ? trailer_total[word[29:22]] : 0) + 1;
            last_trailer[word[29:22]] = core_edge;
            trailer_taken[word[29:22] * 8 + plane] = 1'b1;
          end
        end
      end
    end
  end

  task automatic check_core_outputs(input int first, input int last);
    logic expect_valid;
    logic [63:0] expect_data;
    logic [7:0] expect_flag_bits;
    for (int port_edge = first; port_edge <= last; port_edge++) begin
      expect_valid = record_at.exists(port_edge);
      expect_data = expect_valid ? record_at[port_edge] : 64'h0;
      expect_flag_bits = flags_at.exists(port_edge) ? flags_at[port_edge] : 8'h00;
      checks++;
      if (!seen_valid.exists(port_edge)) begin
        fail($sformatf("core edge %0d was never seen", port_edge));
        break;
      end
      if (seen_valid[port_edge] !== expect_valid || seen_data[port_edge] !== expect_data)
        fail($sformatf("core edge %0d: seg_valid %b seg_data %h, expected %b %h", port_edge, seen_valid[port_edge],
                       seen_data[port_edge], expect_valid, expect_data));
      if (seen_flags[port_edge] !== expect_flag_bits)
        fail($sformatf("core edge %0d: err_flags %h, expected %h", port_edge, seen_flags[port_edge],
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
  // MODE write is answered. Trailers of y1 to x2 are taken at the 3rd to 7th fast edge after the write's setup phase
  // starts, before core_clk can stop, and x3's trailer is offered at the fast edge after the first one that finds
  // core_clk stopped, so it is lost. Once STATUS shows the switch done and 70 core edges have passed since the header
  // of 0x17, event 0x1F (slot 3) is sent whole on every plane. It had no word in the window and must complete at its
  // sixth trailer without a flag and leave its full records at C + 72. With TIMEOUT 60 the x3 packet of 0x17 has been
  // cut off by its close when the header of 0x1F comes; with TIMEOUT 200 it is still open, accepted and live.
  task automatic run_switch_lost_trailer(input int timeout_value);
    logic [7:0] old_number;
    logic [7:0] new_number;
    logic [7:0] old_columns [$];
    logic [7:0] new_columns [$];
    logic [31:0] words [PLANES];
    logic [31:0] rdata;
    logic slverr;
    bit abandoned;
    bit answered;
    bit stopped;
    int cycles;
    int first_edge;
    int old_close;
    int new_close;
    int final_edge;
    int trailer_edges [5];
    real answered_ns;
    real edge_ns;
    old_number = 8'h17;
    new_number = 8'h1F;
    old_columns = '{8'd30, 8'd70, 8'd110};
    new_columns = '{8'd40, 8'd80, 8'd120};
    trailer_edges = '{3, 4, 5, 6, 7};

    write_register(ADDR_SLICE, 32'd7);
    write_register(ADDR_TIMEOUT, 32'(timeout_value));
    @(posedge clk_bx3);
    core_watch = 1'b1;
    first_edge = core_edge;
    #(DRIVE_DELAY);
    send_packet_start(old_number, old_columns, 4'd9);

    // MODE write and the trailers on the fast clock
    answered = 1'b0;
    fork
      begin
        apb_transfer(1'b1, ADDR_MODE, 32'h1, rdata, slverr, abandoned, cycles);
        answered_ns = $realtime;
        answered = 1'b1;
      end
    join_none
    wait (apb_sel === 1'b1);
    foreach (words[plane])
      words[plane] = trailer(old_number);
    for (int plane = 0; plane < PLANES; plane++)
      hit_data[plane] = words[plane];
    for (int fast_edge = 1; fast_edge <= trailer_edges[4]; fast_edge++) begin
      for (int plane = 0; plane < 5; plane++)
        hit_valid[plane] = trailer_edges[plane] == fast_edge;
      @(posedge clk_bx3);
      edge_ns = $realtime;
      #(DRIVE_DELAY);
      if (hit_valid != '0 && core_edge_ns != edge_ns)
        fail($sformatf("setup: a trailer of %h at fast edge %0d after the MODE setup fell in the clock stop",
                       old_number, fast_edge));
      hit_valid = '0;
    end
    stopped = 1'b0;
    for (int fast_edge = trailer_edges[4] + 1; fast_edge < trailer_edges[4] + 40 && !stopped; fast_edge++) begin
      @(posedge clk_bx3);
      edge_ns = $realtime;
      #(DRIVE_DELAY);
      stopped = core_edge_ns != edge_ns;
    end
    if (!stopped)
      fail("setup: core_clk never stopped after the MODE write");
    send_words(words, 6'b100000);
    wait (answered);
    if (slverr !== 1'b0 || abandoned)
      fail("the MODE write failed");
    if ($realtime < answered_ns + 40.0)
      #(answered_ns + 40.0 - $realtime);
    sender_slow = 1'b1;
    for (int polls = 0; polls < 100; polls++) begin
      apb_access(1'b0, ADDR_STATUS, 32'h0, 1'b0, rdata);
      if (rdata === 32'h1)
        break;
    end
    checks++;
    if (rdata !== 32'h1)
      fail($sformatf("STATUS still reads %h after the switch to slow mode", rdata));

    // the next event, whole on every plane
    do
      @(posedge clk_bx2);
    while (core_edge < first_header[old_number] + 70);
    #(DRIVE_DELAY);
    send_packet_start(new_number, new_columns, 4'd11);
    foreach (words[plane])
      words[plane] = trailer(new_number);
    send_words(words, '1);

    checks++;
    if (trailer_taken.exists(old_number * 8 + 5))
      fail("setup: the x3 trailer of the first event was taken");
    old_close = first_header[old_number] + timeout_value;
    new_close = last_trailer[new_number];
    // closes: with TIMEOUT 60 0x17 goes first and its close cuts x3's packet, with 200 0x1F goes first
    if (timeout_value < 100) begin
      if (first_header[new_number] <= old_close + 2)
        fail("setup: the first event had not closed when the header of the next one came");
      new_close = old_close + 16 > new_close ? old_close + 16 : new_close;
      expect_flags(old_close + LATENCY, 8'h8C);
    end else begin
      if (first_header[new_number] >= old_close)
        fail("setup: the first event had closed when the header of the next one came");
      old_close = new_close + 16 > old_close ? new_close + 16 : old_close;
      expect_flags(old_close + LATENCY, 8'h88);
    end
    foreach (old_columns[index])
      expect_record(old_close + LATENCY + index, record(old_number, 12'(old_columns[index]), 12'd9, 3'b111,
                                                         index == old_columns.size() - 1));
    foreach (new_columns[index])
      expect_record(new_close + LATENCY + index, record(new_number, 12'(new_columns[index]), 12'd11, 3'b111,
                                                         index == new_columns.size() - 1));
    $display("event %h: first header at core edge %0d, closes at %0d; event %h: header at %0d, %0d trailers, last at %0d",
             old_number, first_header[old_number], old_close, new_number, first_header[new_number],
             trailer_total[new_number], last_trailer[new_number]);

    // far enough for a timeout close of 0x1F too
    final_edge = (old_close > new_close ? old_close : new_close) + LATENCY + 40;
    if (final_edge < first_header[new_number] + timeout_value + LATENCY + 40)
      final_edge = first_header[new_number] + timeout_value + LATENCY + 40;
    wait (core_edge > final_edge + 1);
    check_core_outputs(first_edge, final_edge);
  endtask

  // APB transfer with a reset pulse inside it
  // The pulse falls fall_ns after the edge that starts the access phase, or after the request to the core rises when
  // from_request is set, and only while the transfer is still open.
  int transfer_serial = 0;
  bit transfer_open = 1'b0;
  bit pulse_applied = 1'b0;
  real access_ns = 0.0;
  real pulse_ns = 0.0;

  task automatic apb_pulsed_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                                     input bit apb_reset, input bit from_request, input real fall_ns,
                                     input real width_ns, output logic [31:0] rdata, output logic slverr,
                                     output bit abandoned);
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
    transfer_open = 1'b1;
    fork
      begin
        if (from_request)
          @(posedge dut.u_config.reg_request);
        #(fall_ns);
        if (transfer_open && transfer_serial == serial) begin
          pulse_applied = 1'b1;
          pulse_ns = $realtime;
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
          apb_pulsed_transfer(1'b1, addresses[register], values[register], 1'b0, 1'b0, 0.5 + 2.0 * fall,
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

  // core takes
  // A take is the core edge at which the register block performs a transfer. At the ports a take of cleared fields
  // looks like no take at all, so the runs that cut a transfer watch it inside the slice.
  bit take_watch = 1'b0;
  bit issued_write;
  logic [9:0] issued_word;
  logic [31:0] issued_data;
  real take_ns = -1.0;
  int takes = 0;

  always @(posedge dut.core_clk) begin
    if (dut.u_config.take === 1'b1) begin
      take_ns = $realtime;
      takes++;
      if (take_watch) begin
        checks++;
        if (dut.u_config.reg_address !== issued_word || dut.u_config.reg_write !== issued_write ||
            (issued_write && dut.u_config.reg_wdata !== issued_data))
          fail($sformatf("the core took word %h, write %b, data %h; the transfer issued was word %h, write %b, data %h",
                         dut.u_config.reg_address, dut.u_config.reg_write, dut.u_config.reg_wdata, issued_word,
                         issued_write, issued_data));
      end
    end
  end

  // Reads of TIMEOUT (200) with rst_n falling every 0.5 ns from 0.5 to 100 ns into the access phase, which covers
  // the longest read, and held low for 150 ns. A
  // transfer that the core had taken may end with apb_slverr and apb_rdata 0, or normally with 200; one that was still
  // waiting must end with apb_slverr. None may end normally with other data.
  task automatic run_reset_cut_read();
    logic [31:0] rdata;
    logic slverr;
    bit abandoned;
    bit taken;
    real fall;
    string outcome;
    int normal = 0;
    int refused = 0;
    for (int point = 1; point <= 200; point++) begin
      fall = 0.5 * point;
      take_ns = -1.0;
      apb_pulsed_transfer(1'b0, ADDR_TIMEOUT, 32'h0, 1'b0, 1'b0, fall, 150.0, rdata, slverr, abandoned);
      if (!pulse_applied) begin
        $display("rst_n at %5.1f ns: the read had completed", fall);
      end else begin
        wait (rst_n === 1'b1);
        taken = take_ns >= access_ns && take_ns <= pulse_ns;
        outcome = abandoned ? "abandoned" : slverr === 1'b1 ? "apb_slverr" : "normal";
        $display("rst_n at %5.1f ns: %s, %s, apb_rdata %h", fall, taken ? "taken" : "waiting", outcome, rdata);
        checks++;
        if (slverr === 1'b1 && rdata === 32'h0)
          refused++;
        else if (taken && slverr === 1'b0 && rdata === TIMEOUT_RESET)
          normal++;
        else
          fail($sformatf("TIMEOUT read with rst_n falling %0.1f ns into the access phase (%s) ended %s with apb_rdata %h",
                         fall, taken ? "after the take" : "before the take", outcome, rdata));
      end
      repeat (12) @(posedge pclk);
    end
    $display("%0d reads cut by rst_n ended with apb_slverr, %0d normally with %0d", refused, normal, TIMEOUT_RESET);
  endtask

  // ERR_STATUS writes of 0xFF with presetn falling 1 ns after the request to the core rises, at 30 phases of pclk
  // against core_clk. The core must take each write as issued or not at all.
  task automatic run_apb_reset_cut_write();
    logic [31:0] rdata;
    logic slverr;
    bit abandoned;
    int taken = 0;
    int first_takes;
    take_watch = 1'b1;
    for (int trial = 0; trial < 30; trial++) begin
      repeat (trial % 4) @(posedge pclk);
      issued_write = 1'b1;
      issued_word = ADDR_ERR_STATUS[11:2];
      issued_data = 32'hFF;
      first_takes = takes;
      apb_pulsed_transfer(1'b1, ADDR_ERR_STATUS, 32'hFF, 1'b1, 1'b1, 1.0, 3.0 * PCLK_PERIOD, rdata, slverr,
                          abandoned);
      checks++;
      if (!pulse_applied || !abandoned)
        fail("setup: presetn did not cut the ERR_STATUS write");
      wait (presetn === 1'b1);
      repeat (4) @(posedge pclk);
      if (takes != first_takes)
        taken++;
      issued_write = 1'b0;
      issued_word = ADDR_TIMEOUT[11:2];
      apb_access(1'b0, ADDR_TIMEOUT, 32'h0, 1'b0, rdata);
      checks++;
      if (rdata !== TIMEOUT_RESET)
        fail($sformatf("TIMEOUT reads %h after an ERR_STATUS write cut by presetn", rdata));
    end
    $display("30 ERR_STATUS writes cut by presetn, %0d reached the core", taken);
    take_watch = 1'b0;
  endtask

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    $display("run %s, clk_bx3 period %0.4f ns", test_name, fast_period);
    power_on_resets(8);

    case (test_name)
      "reset_held_slot": setup_reset_held_slot();
      "taken_slot": setup_taken_slot();
      "missing_trailer": setup_missing_trailer();
      "late_mark_slow": setup_late_mark_slow();
      "late_mark_backlog": setup_late_mark_backlog();
      "switch_lost_trailer", "switch_lost_trailer_open", "reset_cut_write", "reset_cut_read", "apb_reset_cut_write": ;
      default: fail($sformatf("unknown run '%s'", test_name));
    endcase

    if (errors == 0) begin
      case (test_name)
        "switch_lost_trailer": run_switch_lost_trailer(60);
        "switch_lost_trailer_open": run_switch_lost_trailer(200);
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
