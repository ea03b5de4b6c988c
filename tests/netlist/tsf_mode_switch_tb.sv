// Twenty mode switches under APB control with hits flowing, on a netlist or on the RTL
`timescale 1ns/1fs

module tsf_mode_switch_tb;

  localparam int SWITCHES = 20;
  localparam int HITS = 4;
  localparam int FAST_SPACING = 24;
  localparam int SLOW_SPACING = 16;
  localparam int EVENTS_BEFORE_SWITCH = 6;
  localparam int DRAIN_EDGES = 150;
  localparam longint SHORTEST_PHASE_PS = 4158;
  localparam longint STOPPED_PS = 20000;
  localparam real WATCHDOG_US = 400.0;
  localparam string VERDICT = "MODE SWITCH";

  `include "tsf_slice_harness.svh"

  // clock mux output
  wire core_clk;
`ifdef NETLIST
  assign core_clk = dut.\u_clock_mux/u_root_or .X;
`else
  assign core_clk = dut.u_clock_mux.u_root_or.X;
`endif

  // core_clk phases
  bit measuring = 1'b0;
  longint last_change_ps = -1;
  longint shortest_high_ps = -1;
  longint shortest_low_ps = -1;
  longint longest_low_ps = 0;
  int stops = 0;

  function automatic longint now_ps();
    return longint'($realtime * 1000.0 + 0.5);
  endfunction

  always @(core_clk) begin
    if (measuring) begin
      longint phase_ps;
      phase_ps = now_ps() - last_change_ps;
      if (core_clk !== 1'b0 && core_clk !== 1'b1) begin
        fail($sformatf("core_clk is %b", core_clk));
      end else if (last_change_ps >= 0) begin
        // a rising edge ends a low phase
        if (core_clk === 1'b1) begin
          if (shortest_low_ps < 0 || phase_ps < shortest_low_ps)
            shortest_low_ps = phase_ps;
          if (phase_ps > longest_low_ps)
            longest_low_ps = phase_ps;
          if (phase_ps > STOPPED_PS)
            stops++;
        end else begin
          if (shortest_high_ps < 0 || phase_ps < shortest_high_ps)
            shortest_high_ps = phase_ps;
        end
        if (phase_ps < SHORTEST_PHASE_PS)
          fail($sformatf("core_clk %s phase of %0d ps", core_clk ? "low" : "high", phase_ps));
      end
    end
    last_change_ps = now_ps();
  end

  // core edges
  int edge_count = 0;

  always @(posedge core_clk)
    edge_count++;

  // events
  // Every event carries one track through all six planes at (column, row) and three stray hits per plane that
  // match nothing, so each event leaves exactly one record.
  typedef struct {
    int number;
    int header_edge;
    int close_edge;
    logic [63:0] record;
  } event_t;

  event_t events [$];
  int record_event [int];
  logic [31:0] word_at [int];
  bit stop_traffic = 1'b0;
  bit slow_clock = 1'b0;
  bit slow_spacing_allowed = 1'b0;
  int slow_settled_edge = 0;
  int next_header_edge = 0;
  int event_index = 0;

  function automatic logic [31:0] hit_word(input int number, input int column, input int row);
    return {2'b00, 6'(number), 4'd0, 4'd0, 8'(column), 4'(row), 4'd5};
  endfunction

  task automatic schedule_event(input int header_edge);
    event_t entry;
    int number;
    int column;
    int row;
    number = (event_index * 8) % 256;
    column = (event_index * 7) % 90;
    row = event_index % 16;
    for (int plane = 0; plane < PLANES; plane++) begin
      word_at[header_edge * 8 + plane] = {2'b01, 8'(number), 22'd0};
      word_at[(header_edge + 1) * 8 + plane] = hit_word(number, column, row);
      for (int stray = 0; stray < HITS - 1; stray++)
        word_at[(header_edge + 2 + stray) * 8 + plane] = hit_word(number, 100 + 12 * plane + 3 * stray,
                                                                  (row + stray) % 16);
      word_at[(header_edge + HITS + 1) * 8 + plane] = {2'b11, 8'(number), 22'd0};
    end
    entry.number = number;
    entry.header_edge = header_edge;
    entry.close_edge = header_edge + HITS + 1;
    entry.record = {8'(number), 12'(column), 12'(row), 12'(column), 12'(row), 2'd0, 2'd0, 3'b111, 1'b1};
    if (record_event.exists(entry.close_edge + LATENCY))
      fail("two records scheduled at one edge");
    record_event[entry.close_edge + LATENCY] = events.size();
    events.push_back(entry);
    event_index++;
  endtask

  // hit senders
  // The senders follow core_clk, so they move to the new clock exactly when it starts, inside the window, and no
  // word is lost or taken twice. The close spacing rule then never holds an event back: an event follows the one
  // before at 16 edges only once STATUS has shown the slow clock in use before that one closed, and else at 24.
  always @(negedge core_clk) begin
    if (measuring) begin
      int next_edge;
      next_edge = edge_count + 1;
      if (!stop_traffic && next_edge >= next_header_edge) begin
        int spacing;
        spacing = FAST_SPACING;
        if (slow_clock && slow_spacing_allowed && events.size() > 0 &&
            events[events.size() - 1].close_edge > slow_settled_edge)
          spacing = SLOW_SPACING;
        schedule_event(next_edge);
        next_header_edge = next_edge + spacing;
      end
      #(DRIVE_DELAY);
      for (int plane = 0; plane < PLANES; plane++) begin
        if (word_at.exists(next_edge * 8 + plane)) begin
          hit_valid[plane] = 1'b1;
          hit_data[plane] = word_at[next_edge * 8 + plane];
        end else begin
          hit_valid[plane] = 1'b0;
          hit_data[plane] = 32'h0;
        end
      end
    end
  end

  // outputs
  // Sampled at the falling edge after port edge E, what the output registers took at E.
  int records_seen = 0;
  int flag_edges = 0;
  int latency_low = 1000;
  int latency_high = 0;
  int first_record_edge [int];

  always @(negedge core_clk) begin
    if (measuring) begin
      int port_edge;
      port_edge = edge_count;
      if (seg_valid !== 1'b0 && seg_valid !== 1'b1) begin
        fail($sformatf("edge %0d: seg_valid is %b", port_edge, seg_valid));
      end else if (seg_valid) begin
        records_seen++;
        if (!record_event.exists(port_edge)) begin
          fail($sformatf("edge %0d: record %h where none is due", port_edge, seg_data));
        end else if (seg_data !== events[record_event[port_edge]].record) begin
          fail($sformatf("edge %0d: record %h, expected %h", port_edge, seg_data,
                         events[record_event[port_edge]].record));
        end
        for (int index = events.size() - 1; index >= 0; index--) begin
          if (events[index].number == int'(seg_data[63:56]) && events[index].close_edge < port_edge &&
              !first_record_edge.exists(index)) begin
            first_record_edge[index] = port_edge;
            break;
          end
        end
      end else if (record_event.exists(port_edge)) begin
        fail($sformatf("edge %0d: no record of event %h closed at edge %0d", port_edge,
                       events[record_event[port_edge]].number, events[record_event[port_edge]].close_edge));
      end
      if ((^err_flags) === 1'bx)
        fail($sformatf("edge %0d: err_flags %b", port_edge, err_flags));
      else if (err_flags[6:0] != 7'h00)
        fail($sformatf("edge %0d: err_flags %h", port_edge, err_flags));
      else if (err_flags[7])
        flag_edges++;
    end
  end

  // switch sequence
  int window_closed_edge [SWITCHES];
  int switches_done = 0;

  task automatic mode_switch(input int number, input bit to_slow);
    logic [31:0] status;
    int polls;
    int write_edge;
    write_edge = edge_count;
    if (!to_slow)
      slow_spacing_allowed = 1'b0;
    apb_access(1'b1, ADDR_MODE, {31'd0, to_slow}, 1'b0, status);
    polls = 0;
    forever begin
      apb_access(1'b0, ADDR_STATUS, 32'h0, 1'b0, status);
      polls++;
      if (status === {30'd0, 1'b0, to_slow}) begin
        switches_done++;
        break;
      end
      if (polls > 100) begin
        fail($sformatf("switch %0d: the window never closed, STATUS %h", number, status));
        break;
      end
    end
    window_closed_edge[number] = edge_count;
    slow_clock = to_slow;
    if (to_slow) begin
      slow_settled_edge = edge_count;
      slow_spacing_allowed = 1'b1;
    end
    $display("switch %0d to %s: MODE written after edge %0d, window seen closed by edge %0d after %0d reads",
             number + 1, to_slow ? "slow" : "fast", write_edge, edge_count, polls);
  endtask

  task automatic wait_events(input int count);
    int target;
    target = event_index + count;
    while (event_index < target)
      @(negedge core_clk);
  endtask

  // checks after the run
  task automatic report_switches();
    int checked;
    for (int number = 0; number < SWITCHES; number++) begin
      int first;
      first = -1;
      foreach (events[index]) begin
        if (events[index].close_edge > window_closed_edge[number]) begin
          first = index;
          break;
        end
      end
      if (first < 0 || !first_record_edge.exists(first)) begin
        fail($sformatf("switch %0d: no record from an event closed after the window", number + 1));
        continue;
      end
      begin
        int latency;
        latency = first_record_edge[first] - events[first].close_edge;
        if (latency < latency_low)
          latency_low = latency;
        if (latency > latency_high)
          latency_high = latency;
        if (latency != LATENCY)
          fail($sformatf("switch %0d: event %h closed at edge %0d, first record at %0d", number + 1,
                         events[first].number, events[first].close_edge, first_record_edge[first]));
      end
    end
    checked = 0;
    foreach (events[index]) begin
      if (!first_record_edge.exists(index))
        fail($sformatf("event %h closed at edge %0d left no record", events[index].number, events[index].close_edge));
      else if (first_record_edge[index] - events[index].close_edge != LATENCY)
        fail($sformatf("event %h closed at edge %0d left its record at %0d", events[index].number,
                       events[index].close_edge, first_record_edge[index]));
      else
        checked++;
    end
    $display("RESULT events %0d", events.size());
    $display("RESULT events_at_latency %0d", checked);
  endtask

  initial begin : main
    int final_edge;
    logic [31:0] status;

    power_on_resets(8);

    // every y1 cluster is a seed
    apb_access(1'b1, ADDR_SEED_INNER_X, WHOLE_RANGE, 1'b0, status);
    apb_access(1'b1, ADDR_SEED_INNER_Y, WHOLE_RANGE, 1'b0, status);
    apb_access(1'b0, ADDR_STATUS, 32'h0, 1'b0, status);
    if (status !== 32'h0)
      fail($sformatf("STATUS reads %h after reset", status));

    @(negedge core_clk);
    measuring = 1'b1;
    next_header_edge = edge_count + 4;

    // The write lands at a different phase of the three clocks each time.
    for (int number = 0; number < SWITCHES; number++) begin
      wait_events(EVENTS_BEFORE_SWITCH + number % 3);
      repeat (number % 7) @(posedge pclk);
      mode_switch(number, number % 2 == 0);
    end
    wait_events(EVENTS_BEFORE_SWITCH);

    // drain
    stop_traffic = 1'b1;
    final_edge = events[events.size() - 1].close_edge + LATENCY + DRAIN_EDGES;
    while (edge_count < final_edge)
      @(negedge core_clk);
    measuring = 1'b0;

    report_switches();
    $display("RESULT switches %0d", switches_done);
    $display("RESULT stops %0d", stops);
    $display("RESULT shortest_high_ps %0d", shortest_high_ps);
    $display("RESULT shortest_low_ps %0d", shortest_low_ps);
    $display("RESULT longest_low_ps %0d", longest_low_ps);
    $display("RESULT records %0d", records_seen);
    $display("RESULT flag7_edges %0d", flag_edges);
    $display("RESULT first_after_window_latency %0d %0d", latency_low, latency_high);
    $display("RESULT errors %0d", errors);
    $display("MODE SWITCH %s", errors == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
