// Twenty mode switches under APB control with hits flowing from senders on clk_bx3 and clk_bx2
`timescale 1ns/1fs

module tsf_mode_switch_tb;

  localparam int SWITCHES = 20;
  localparam int SLOT_FAST_CYCLES = 24;
  localparam int SLOTS_BETWEEN_SWITCHES = 15;
  localparam int SPACING_FAST = 24;
  localparam int SPACING_SLOW = 16;
  localparam int WINDOW_TAIL = 16;
  localparam int DRAIN_EDGES = 150;
  localparam longint SHORTEST_PHASE_PS = 4158;
  localparam longint STOPPED_PS = 20000;
  localparam real WATCHDOG_US = 400.0;
  localparam string VERDICT = "MODE SWITCH";

  // Close tags lag the clock in use by a synchronizer, so the spacing after a close this near the first edge of
  // the new clock may be either mode's.
  localparam int TAG_BEFORE = 1;
  localparam int TAG_AFTER = 4;

  `include "tsf_slice_harness.svh"

  // clock mux output
  wire core_clk;
`ifdef NETLIST
  assign core_clk = dut.\u_clock_mux/u_root_or .X;
`else
  assign core_clk = dut.u_clock_mux.u_root_or.X;
`endif

  function automatic longint now_ps();
    return longint'($realtime * 1000.0 + 0.5);
  endfunction

  // core_clk phases and stops
  bit measuring = 1'b0;
  longint last_change_ps = -1;
  longint shortest_high_ps = -1;
  longint shortest_low_ps = -1;
  longint longest_low_ps = 0;
  int stops = 0;
  int stop_last_edge [int];
  int stop_first_edge [int];
  longint stop_from_ps [int];
  longint stop_to_ps [int];

  int edge_count = 0;
  int switches_done = 0;
  longint edge_ps [int];
  bit edge_slow [int];
  bit clock_slow = 1'b0;

  // Phases, stops and edge numbers are kept in one process, so that a stop and the edge that ends it agree.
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
          if (phase_ps > STOPPED_PS) begin
            stop_last_edge[stops] = edge_count;
            stop_first_edge[stops] = edge_count + 1;
            stop_from_ps[stops] = edge_ps.exists(edge_count) ? edge_ps[edge_count] : last_change_ps;
            stop_to_ps[stops] = now_ps();
            stops++;
            clock_slow = !clock_slow;
          end
        end else begin
          if (shortest_high_ps < 0 || phase_ps < shortest_high_ps)
            shortest_high_ps = phase_ps;
        end
        if (phase_ps < SHORTEST_PHASE_PS)
          fail($sformatf("core_clk %s phase of %0d ps", core_clk ? "low" : "high", phase_ps));
      end
    end
    last_change_ps = now_ps();
    if (core_clk === 1'b1)
      core_edge();
  end

  // words
  // Every event carries one track through all six planes at (column, row) and runs of three stray hits that
  // match nothing, so each event leaves exactly one record. Idle entries hold a sender for one edge of its clock.
  typedef struct {
    int event_index;
    int plane;
    bit idle;
    bit header;
    bit trailer;
    logic [31:0] data;
    longint launch_ps;
    longint end_ps;
    int samples;
    int first_edge;
    int last_edge;
  } word_t;

  typedef struct {
    int number;
    int slot;
    logic [63:0] record;
    int first_word [PLANES];
    int last_word [PLANES];
  } event_t;

  word_t words [$];
  event_t events [$];
  int queue_words [PLANES][$];

  function automatic logic [31:0] hit_word(input int number, input int column, input int row);
    return {2'b00, 6'(number), 4'd0, 4'd0, 8'(column), 4'(row), 4'd5};
  endfunction

  function automatic int add_word(input int event_index, input int plane, input bit idle, input logic [31:0] data);
    word_t entry;
    entry.event_index = event_index;
    entry.plane = plane;
    entry.idle = idle;
    entry.header = !idle && data[31:30] == 2'b01;
    entry.trailer = !idle && data[31:30] == 2'b11;
    entry.data = data;
    entry.launch_ps = -1;
    entry.end_ps = -1;
    entry.samples = 0;
    entry.first_edge = -1;
    entry.last_edge = -1;
    words.push_back(entry);
    queue_words[plane].push_back(words.size() - 1);
    return words.size() - 1;
  endfunction

  // The plane that ends last and the plane that starts first turn with the event, so headers and trailers of
  // different planes meet the clock stops.
  task automatic schedule_event(input int slot);
    event_t entry;
    int index;
    int number;
    int column;
    int row;
    index = events.size();
    number = (index * 8) % 256;
    column = (index * 7) % 90;
    row = index % 16;
    entry.number = number;
    entry.slot = slot;
    entry.record = {8'(number), 12'(column), 12'(row), 12'(column), 12'(row), 2'd0, 2'd0, 3'b111, 1'b1};
    for (int plane = 0; plane < PLANES; plane++) begin
      int turn;
      int strays;
      turn = (plane + index) % PLANES;
      strays = 9 - turn;
      for (int gap = 0; gap < turn / 2; gap++)
        void'(add_word(index, plane, 1'b1, 32'h0));
      entry.first_word[plane] = add_word(index, plane, 1'b0, {2'b01, 8'(number), 22'd0});
      void'(add_word(index, plane, 1'b0, hit_word(number, column, row)));
      for (int stray = 0; stray < strays; stray++)
        void'(add_word(index, plane, 1'b0, hit_word(number, 100 + 12 * plane + 3 * (stray / 3),
                                                    (index + stray / 3) % 13 + stray % 3)));
      entry.last_word[plane] = add_word(index, plane, 1'b0, {2'b11, 8'(number), 22'd0});
    end
    events.push_back(entry);
  endtask

  // hit senders
  // Each plane launches a word one DRIVE_DELAY after a rising edge of its own clock and holds it until its next
  // launch. A plane moves to the new clock at the first edge of its old clock from its move time on, and its last
  // word stays on the port until the first edge of the new clock.
  bit sending = 1'b0;
  bit plane_slow [PLANES];
  bit move_due [PLANES];
  real move_at [PLANES];
  longint moved_ps [PLANES];
  int move_edge [SWITCHES][PLANES];
  int on_port [PLANES];

  task automatic sender_edge(input bit slow);
    bit launching [PLANES];
    for (int plane = 0; plane < PLANES; plane++) begin
      launching[plane] = 1'b0;
      if (plane_slow[plane] == slow && moved_ps[plane] != now_ps()) begin
        if (move_due[plane] && $realtime >= move_at[plane]) begin
          plane_slow[plane] = !slow;
          move_due[plane] = 1'b0;
          moved_ps[plane] = now_ps();
          move_edge[switches_done][plane] = edge_count;
        end else begin
          launching[plane] = 1'b1;
        end
      end
    end
    #(DRIVE_DELAY);
    for (int plane = 0; plane < PLANES; plane++) begin
      if (launching[plane]) begin
        int index;
        index = -1;
        if (queue_words[plane].size() > 0)
          index = queue_words[plane].pop_front();
        if (on_port[plane] >= 0)
          words[on_port[plane]].end_ps = now_ps();
        if (index >= 0)
          words[index].launch_ps = now_ps();
        on_port[plane] = index;
        if (index >= 0 && !words[index].idle) begin
          hit_valid[plane] = 1'b1;
          hit_data[plane] = words[index].data;
        end else begin
          hit_valid[plane] = 1'b0;
          hit_data[plane] = 32'h0;
        end
      end
    end
  endtask

  always @(posedge clk_bx3)
    if (sending)
      sender_edge(1'b0);

  always @(posedge clk_bx2)
    if (sending)
      sender_edge(1'b1);

  // The words on the ports before each core edge are the ones it samples.
  task automatic core_edge();
    edge_count++;
    if (measuring) begin
      edge_ps[edge_count] = now_ps();
      edge_slow[edge_count] = clock_slow;
      for (int plane = 0; plane < PLANES; plane++) begin
        int index;
        index = on_port[plane];
        if (index >= 0 && !words[index].idle) begin
          if (words[index].samples == 0)
            words[index].first_edge = edge_count;
          words[index].samples++;
          words[index].last_edge = edge_count;
        end
      end
    end
  endtask

  // slots
  // One slot is eight bunch crossings, 24 fast or 16 slow cycles. The slots keep their times through the switches.
  real slot_ns;
  real slot_origin;
  int slot_count = 0;
  bit stop_traffic = 1'b0;
  bit hold_traffic = 1'b0;

  initial begin : slots
    wait (sending);
    @(posedge clk_bx3);
    slot_ns = SLOT_FAST_CYCLES * fast_period;
    slot_origin = $realtime + 2.0;
    forever begin
      #(slot_origin + slot_count * slot_ns - $realtime);
      if (!stop_traffic && !hold_traffic)
        schedule_event(slot_count);
      slot_count++;
    end
  end

  task automatic wait_slots(input int count);
    int target;
    target = slot_count + count;
    while (slot_count < target)
      @(posedge clk_bx3);
  endtask

  // outputs
  // Sampled at the falling edge after port edge E, what the output registers took at E.
  logic [63:0] record_at [int];
  logic [7:0] flags_at [int];
  int records_seen = 0;

  always @(negedge core_clk) begin
    if (measuring) begin
      if (seg_valid !== 1'b0 && seg_valid !== 1'b1) begin
        fail($sformatf("edge %0d: seg_valid is %b", edge_count, seg_valid));
      end else if (seg_valid) begin
        records_seen++;
        record_at[edge_count] = seg_data;
      end
      if ((^err_flags) === 1'bx)
        fail($sformatf("edge %0d: err_flags %b", edge_count, err_flags));
      else if (err_flags != 8'h00)
        flags_at[edge_count] = err_flags;
    end
  end

  // APB transfer times
  int setup_edge;
  int answer_edge;

  always @(posedge apb_sel)
    setup_edge = edge_count;

  always @(posedge pclk)
    if (apb_sel && apb_enable && apb_ready === 1'b1)
      answer_edge = edge_count;

  // switch sequence
  // The core takes a MODE write between the write's setup and its answer, and the window closes at least
  // WINDOW_TAIL edges after the first edge of the new clock and before the STATUS read that shows it closed.
  int open_low [SWITCHES];
  int open_high [SWITCHES];
  int close_high [SWITCHES];

  // The clock stop is aimed at a point of the packets that changes with every switch, from the delay between
  // the write and the stop that was last seen in that direction.
  real stop_delay_ns [2] = '{85.0, 85.0};
  longint write_call_ps [SWITCHES];

  task automatic aim_write(input int number, input bit to_slow);
    real busy_ns;
    real phase_ns;
    real call_ns;
    busy_ns = to_slow ? 10 * fast_period : 10 * fast_period * 1.5;
    phase_ns = -5.0 + ((number / 2 * 3) % 10) * busy_ns / 9.0;
    call_ns = slot_origin + slot_count * slot_ns + phase_ns - stop_delay_ns[to_slow];
    while (call_ns < $realtime + 1.0)
      call_ns += slot_ns;
    #(call_ns - $realtime);
  endtask

  // Once core_clk has stayed low longer than any low phase of a running clock, the window is certainly open,
  // and each plane is given its own move time from there.
  localparam real STOP_SEEN_NS = 7.0;
  bit watching = 1'b0;

  always @(negedge core_clk) begin
    if (watching) begin
      longint fall_ps;
      fall_ps = now_ps();
      #(STOP_SEEN_NS);
      if (watching && last_change_ps == fall_ps) begin
        watching = 1'b0;
        for (int plane = 0; plane < PLANES; plane++) begin
          move_at[plane] = $realtime + ((switches_done * 5 + plane * 7) % 13) * 10.0;
          move_due[plane] = 1'b1;
        end
      end
    end
  end

  task automatic mode_switch(input int number);
    logic [31:0] status;
    bit to_slow;
    int polls;
    to_slow = number % 2 == 0;
    for (int plane = 0; plane < PLANES; plane++)
      move_edge[number][plane] = -1;

    aim_write(number, to_slow);
    write_call_ps[number] = now_ps();
    watching = 1'b1;
    apb_access(1'b1, ADDR_MODE, {31'd0, to_slow}, 1'b0, status);
    open_low[number] = setup_edge;
    open_high[number] = answer_edge;

    // Events that would start between the window's end and the read that shows it are held back, so the next
    // one is sent whole after the window.
    #(20.0);
    hold_traffic = 1'b1;
    polls = 0;
    forever begin
      apb_access(1'b0, ADDR_STATUS, 32'h0, 1'b0, status);
      polls++;
      if (status === {30'd0, 1'b0, to_slow})
        break;
      if (polls > 100) begin
        fail($sformatf("switch %0d: the window never closed, STATUS %h", number + 1, status));
        break;
      end
    end
    close_high[number] = answer_edge;
    hold_traffic = 1'b0;
    if (watching) begin
      watching = 1'b0;
      fail($sformatf("switch %0d: core_clk never stopped", number + 1));
    end else if (stops > number) begin
      stop_delay_ns[to_slow] = (stop_from_ps[number] - write_call_ps[number]) / 1000.0;
    end
    for (int plane = 0; plane < PLANES; plane++)
      if (move_due[plane]) begin
        move_due[plane] = 1'b0;
        fail($sformatf("switch %0d: plane %0d had not moved when the window closed", number + 1, plane));
      end
    switches_done++;
    $display("switch %0d to %s: MODE taken between edges %0d and %0d, window seen closed by edge %0d after %0d reads",
             number + 1, to_slow ? "slow" : "fast", open_low[number], open_high[number], close_high[number], polls);
  endtask

  // model of the closes
  // From the words that the core sampled, each event's completion edge T, and its close edge C as a range where
  // the spacing after the close before it depends on a tag near a clock change.
  int timeout_cycles = 200;
  int event_opened [int];
  int event_done_edge [int];
  bit event_timeout [int];
  bit event_lost [int];
  bit event_twice [int];
  bit event_unended [int];
  int close_low [int];
  int close_high_edge [int];
  int event_switch [int];
  bit flag7_required [int];
  bit flag7_allowed [int];
  bit clean [int];
  int word_zone [int];

  int words_lost_in_stops = 0;
  int trailers_lost_in_stops = 0;
  int headers_lost_in_stops = 0;
  int words_lost_elsewhere = 0;
  int words_twice = 0;
  int stop_words [SWITCHES];

  function automatic int stop_of(input longint launch_ps, input longint end_ps);
    for (int number = 0; number < stops; number++)
      if (launch_ps < stop_to_ps[number] && end_ps > stop_from_ps[number])
        return number;
    return -1;
  endfunction

  function automatic bit uncertain_tag(input int close_edge);
    for (int number = 0; number < stops; number++)
      if (close_edge >= stop_first_edge[number] - TAG_BEFORE && close_edge <= stop_first_edge[number] + TAG_AFTER)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic int spacing_of(input int close_edge, input bit longest);
    if (uncertain_tag(close_edge))
      return longest ? SPACING_FAST : SPACING_SLOW;
    return edge_slow[close_edge] ? SPACING_SLOW : SPACING_FAST;
  endfunction

  task automatic mark_zone(input int first_edge, input int last_edge);
    for (int edge_number = first_edge + 4; edge_number <= last_edge + 4; edge_number++)
      word_zone[edge_number] = 1;
  endtask

  task automatic model_events();
    int order [$];
    int previous;

    // words lost or sampled twice
    foreach (words[index]) begin
      if (!words[index].idle && words[index].launch_ps >= 0) begin
        if (words[index].samples == 0) begin
          int stop;
          stop = stop_of(words[index].launch_ps, words[index].end_ps);
          event_lost[words[index].event_index] = 1'b1;
          if (stop >= 0) begin
            words_lost_in_stops++;
            if (stop < SWITCHES)
              stop_words[stop]++;
            if (words[index].trailer)
              trailers_lost_in_stops++;
            if (words[index].header)
              headers_lost_in_stops++;
          end else begin
            words_lost_elsewhere++;
          end
        end else if (words[index].samples > 1) begin
          words_twice++;
          event_twice[words[index].event_index] = 1'b1;
        end
      end else if (!words[index].idle) begin
        fail($sformatf("event %h plane %0d: a word was never sent", events[words[index].event_index].number,
                       words[index].plane));
      end
    end

    // completion of each event
    foreach (events[index]) begin
      int first_header;
      int last_trailer;
      bit all_done;
      first_header = -1;
      last_trailer = -1;
      all_done = 1'b1;
      for (int plane = 0; plane < PLANES; plane++) begin
        int header_edge;
        int trailer_edge;
        header_edge = words[events[index].first_word[plane]].first_edge;
        trailer_edge = words[events[index].last_word[plane]].first_edge;
        if (header_edge >= 0 && (first_header < 0 || header_edge < first_header))
          first_header = header_edge;
        if (header_edge < 0 || trailer_edge < 0) begin
          all_done = 1'b0;
        end else if (trailer_edge > last_trailer) begin
          last_trailer = trailer_edge;
        end
        if (header_edge >= 0 && trailer_edge < 0)
          event_unended[index] = 1'b1;
      end
      if (first_header >= 0) begin
        event_opened[index] = first_header;
        if (all_done && last_trailer <= first_header + timeout_cycles) begin
          event_done_edge[index] = last_trailer;
          event_timeout[index] = 1'b0;
        end else begin
          event_done_edge[index] = first_header + timeout_cycles;
          event_timeout[index] = 1'b1;
          if (all_done)
            event_unended[index] = 1'b1;
        end
        order.push_back(index);
      end
    end

    // close queue in order of completion, the lower slot first at one edge
    order.sort() with (event_done_edge[item] * 64 + (events[item].number >> 3));
    previous = -1;
    foreach (order[position]) begin
      int index;
      int queued;
      index = order[position];
      close_low[index] = event_done_edge[index];
      close_high_edge[index] = event_done_edge[index];
      if (previous >= 0) begin
        int low_spacing;
        int high_spacing;
        low_spacing = SPACING_FAST;
        high_spacing = SPACING_SLOW;
        for (int close_edge = close_low[previous]; close_edge <= close_high_edge[previous]; close_edge++) begin
          low_spacing = spacing_of(close_edge, 1'b0) < low_spacing ? spacing_of(close_edge, 1'b0) : low_spacing;
          high_spacing = spacing_of(close_edge, 1'b1) > high_spacing ? spacing_of(close_edge, 1'b1) : high_spacing;
        end
        if (close_low[previous] + low_spacing > close_low[index])
          close_low[index] = close_low[previous] + low_spacing;
        if (close_high_edge[previous] + high_spacing > close_high_edge[index])
          close_high_edge[index] = close_high_edge[previous] + high_spacing;
      end
      // The queue holds eight events; this traffic must never fill it.
      queued = 0;
      for (int earlier = 0; earlier < position; earlier++)
        if (close_high_edge[order[earlier]] >= event_done_edge[index])
          queued++;
      if (queued >= 8)
        fail($sformatf("event %h completes with %0d events queued", events[index].number, queued));
      previous = index;
    end

    // Switch window marks. A packet counts as open from its header through its trailer, or through the close
    // when its trailer was lost. Events that could not be told apart by the window bounds may carry flag 7.
    foreach (order[position]) begin
      int index;
      bit anomalous;
      index = order[position];
      anomalous = event_lost.exists(index) || event_twice.exists(index);
      flag7_required[index] = 1'b0;
      flag7_allowed[index] = 1'b0;
      event_switch[index] = -1;
      for (int plane = 0; plane < PLANES; plane++) begin
        int from_edge;
        int to_edge;
        from_edge = words[events[index].first_word[plane]].first_edge;
        to_edge = words[events[index].last_word[plane]].first_edge;
        if (to_edge < 0 || to_edge > close_high_edge[index])
          to_edge = close_high_edge[index];
        if (from_edge >= 0) begin
          for (int number = 0; number < switches_done; number++) begin
            int inside_from;
            int inside_to;
            inside_from = open_high[number];
            inside_to = stop_first_edge.exists(number) ? stop_first_edge[number] + WINDOW_TAIL - 1 : -1;
            if (from_edge <= inside_to && to_edge >= inside_from && inside_from <= close_low[index] + 2) begin
              flag7_required[index] = 1'b1;
              event_switch[index] = number;
            end
            if (from_edge <= close_high[number] && to_edge >= open_low[number] - 1 &&
                open_low[number] <= close_high_edge[index] + 3) begin
              flag7_allowed[index] = 1'b1;
              if (event_switch[index] < 0)
                event_switch[index] = number;
            end
          end
        end
      end
      if (anomalous && event_switch[index] < 0)
        fail($sformatf("event %h lost or doubled words outside every window", events[index].number));
      clean[index] = !anomalous && !flag7_allowed[index];
    end

    // Word flags of packets with a word lost or doubled, and of the header after a packet left open.
    foreach (events[index]) begin
      if (event_lost.exists(index) || event_twice.exists(index)) begin
        for (int plane = 0; plane < PLANES; plane++) begin
          bit touched;
          touched = 1'b0;
          for (int word = events[index].first_word[plane]; word <= events[index].last_word[plane]; word++)
            if (words[word].samples != 1)
              touched = 1'b1;
          if (touched) begin
            for (int word = events[index].first_word[plane]; word <= events[index].last_word[plane]; word++)
              if (words[word].samples > 0)
                mark_zone(words[word].first_edge, words[word].last_edge);
            if (words[events[index].last_word[plane]].samples == 0 && index + 1 < events.size() &&
                words[events[index + 1].first_word[plane]].samples > 0)
              mark_zone(words[events[index + 1].first_word[plane]].first_edge,
                        words[events[index + 1].first_word[plane]].last_edge);
          end
        end
      end
    end
  endtask

  // checks after the run
  int events_judged = 0;
  int clean_judged = 0;
  int window_judged = 0;
  int flag7_seen = 0;
  int first_after_judged = 0;
  int first_after_clean = 0;
  int first_record [int];
  int record_count [int];
  int stray_records [$];

  function automatic string event_text(input int index);
    return $sformatf("event %h (slot %0d)", events[index].number, events[index].slot);
  endfunction

  function automatic bit anomalous(input int index);
    return event_lost.exists(index) || event_twice.exists(index);
  endfunction

  function automatic bit exact(input int index);
    return close_low[index] == close_high_edge[index];
  endfunction

  function automatic logic [7:0] close_flags(input int index);
    return flags_at.exists(close_low[index] + LATENCY) ? flags_at[close_low[index] + LATENCY] : 8'h00;
  endfunction

  // records, in runs of one event each, matched to the event of their number that closed 72 edges before
  task automatic match_records();
    int run_event;
    run_event = -1;
    foreach (record_at[edge_number]) begin
      logic [63:0] record;
      record = record_at[edge_number];
      if (run_event >= 0 && record_at.exists(edge_number - 1) && record_at[edge_number - 1][0] == 1'b0) begin
        if (record[63:56] != events[run_event].number)
          fail($sformatf("edge %0d: record %h inside the records of %s", edge_number, record,
                         event_text(run_event)));
        record_count[run_event]++;
      end else begin
        run_event = -1;
        foreach (events[index])
          if (events[index].number == int'(record[63:56]) && event_opened.exists(index) &&
              edge_number >= close_low[index] + LATENCY && edge_number <= close_high_edge[index] + LATENCY &&
              !first_record.exists(index))
            run_event = index;
        if (run_event < 0) begin
          stray_records.push_back(edge_number);
          continue;
        end
        first_record[run_event] = edge_number;
        record_count[run_event] = 1;
      end
      if (!anomalous(run_event) && record !== events[run_event].record)
        fail($sformatf("edge %0d: record %h of %s, expected %h", edge_number, record, event_text(run_event),
                       events[run_event].record));
    end
  endtask

  // The first event that closes after each window, at exactly C + 72, and complete and without flags when it had
  // no word in the window.
  task automatic judge_first_after_window();
    for (int number = 0; number < switches_done; number++) begin
      int first;
      int window_end;
      string seen;
      first = -1;
      window_end = stop_first_edge.exists(number) ? stop_first_edge[number] + WINDOW_TAIL : close_high[number];
      foreach (events[index])
        if (event_opened.exists(index) && close_high_edge[index] >= window_end &&
            (first < 0 || close_low[index] < close_low[first]))
          first = index;
      if (first < 0) begin
        fail($sformatf("switch %0d: no event closes after the window", number + 1));
        continue;
      end
      if (!exact(first)) begin
        fail($sformatf("switch %0d: %s closes at edge %0d to %0d, not known exactly", number + 1, event_text(first),
                       close_low[first], close_high_edge[first]));
        continue;
      end
      if (clean[first])
        first_after_clean++;
      seen = first_record.exists(first) ? $sformatf("first record at %0d", first_record[first]) : "no record";
      if (close_flags(first) != 8'h00)
        seen = {seen, $sformatf(", flags %h", close_flags(first))};
      if (first_record.exists(first) ? first_record[first] == close_low[first] + LATENCY : anomalous(first)) begin
        first_after_judged++;
        $display("switch %0d: first event after the window %s, %s, C = %0d, %s", number + 1, event_text(first),
                 clean[first] ? "no word in the window" : "open in the window", close_low[first], seen);
      end else begin
        fail($sformatf("switch %0d: first event after the window %s, %s, C = %0d by its %s: %s", number + 1,
                       event_text(first), clean[first] ? "no word in the window" : "open in the window",
                       close_low[first], event_timeout[first] ? "timeout" : "sixth trailer", seen));
      end
    end
  endtask

  // each event's records and close flags
  task automatic judge_events();
    foreach (events[index]) begin
      logic [7:0] flags;
      logic [7:0] allowed;
      int expected;
      if (!event_opened.exists(index))
        continue;
      events_judged++;
      if (clean[index])
        clean_judged++;
      else
        window_judged++;
      expected = close_low[index] + LATENCY;
      if (!anomalous(index) && !first_record.exists(index)) begin
        if (exact(index))
          fail($sformatf("%s: no record at edge %0d (C = %0d by its %s)", event_text(index), expected,
                         close_low[index], event_timeout[index] ? "timeout" : "sixth trailer"));
        else
          fail($sformatf("%s: no record at edges %0d to %0d", event_text(index), expected,
                         close_high_edge[index] + LATENCY));
      end else if (!anomalous(index) && record_count[index] != 1) begin
        fail($sformatf("%s: %0d records", event_text(index), record_count[index]));
      end
      if (!exact(index))
        continue;
      flags = close_flags(index);
      allowed = 8'h00;
      allowed[3] = event_timeout[index];
      allowed[2] = event_unended.exists(index);
      allowed[5:4] = {2{event_twice.exists(index)}};
      allowed[7] = flag7_allowed[index] || word_zone.exists(expected);
      if (event_timeout[index] && !flags[3])
        fail($sformatf("%s: completes by timeout at edge %0d, no flag 3 at edge %0d", event_text(index),
                       event_done_edge[index], expected));
      if (flag7_required[index]) begin
        if (flags[7])
          flag7_seen++;
        else
          fail($sformatf("%s: packet open in switch window %0d, no flag 7 at edge %0d", event_text(index),
                         event_switch[index] + 1, expected));
      end
      if ((flags & ~allowed) != 8'h00)
        fail($sformatf("%s: flags %h at edge %0d (C = %0d), expected %h at most", event_text(index), flags,
                       expected, close_low[index], allowed));
    end
  endtask

  // records and flags that no event accounts for
  task automatic judge_leftovers();
    foreach (stray_records[position])
      fail($sformatf("edge %0d: record %h where none is due", stray_records[position],
                     record_at[stray_records[position]]));
    foreach (flags_at[edge_number]) begin
      bit at_close;
      at_close = 1'b0;
      foreach (events[index])
        if (event_opened.exists(index) && edge_number >= close_low[index] + LATENCY &&
            edge_number <= close_high_edge[index] + LATENCY)
          at_close = 1'b1;
      if (!at_close && (flags_at[edge_number] & ~(word_zone.exists(edge_number) ? 8'h80 : 8'h00)) != 8'h00)
        fail($sformatf("edge %0d: flags %h", edge_number, flags_at[edge_number]));
    end
  endtask

  // what each switch did to the words
  task automatic report_switches();
    string plane_names [PLANES] = '{"y1", "y2", "y3", "x1", "x2", "x3"};
    for (int number = 0; number < switches_done; number++) begin
      string in_stop;
      string after_stop;
      if (number >= stops) begin
        fail($sformatf("switch %0d: core_clk never stopped", number + 1));
        continue;
      end
      // trailers lost in this stop, and after it on a plane still on the old clock
      in_stop = "";
      after_stop = "";
      foreach (words[index]) begin
        if (words[index].trailer && words[index].samples == 0 && words[index].launch_ps >= 0) begin
          string name;
          name = $sformatf(" %h/%s", events[words[index].event_index].number, plane_names[words[index].plane]);
          if (stop_of(words[index].launch_ps, words[index].end_ps) == number)
            in_stop = {in_stop, name};
          else if (words[index].launch_ps >= stop_to_ps[number] &&
                   (number + 1 >= stops || words[index].launch_ps < stop_from_ps[number + 1]))
            after_stop = {after_stop, name};
        end
      end
      $display("switch %0d: core_clk stopped after edge %0d for %0d ps, %0d words lost in the stop; trailers lost in the stop%s, after it%s; planes moved at edges %0d %0d %0d %0d %0d %0d",
               number + 1, stop_last_edge[number], stop_to_ps[number] - stop_from_ps[number], stop_words[number],
               in_stop == "" ? " none" : in_stop, after_stop == "" ? " none" : after_stop, move_edge[number][0],
               move_edge[number][1], move_edge[number][2], move_edge[number][3], move_edge[number][4],
               move_edge[number][5]);
      for (int plane = 0; plane < PLANES; plane++)
        if (move_edge[number][plane] < stop_last_edge[number] ||
            move_edge[number][plane] >= stop_first_edge[number] + WINDOW_TAIL)
          fail($sformatf("switch %0d: plane %0d moved at edge %0d, outside the window", number + 1, plane,
                         move_edge[number][plane]));
      if (stop_words[number] == 0)
        fail($sformatf("switch %0d: no word fell in the clock stop", number + 1));
    end
    if (trailers_lost_in_stops == 0)
      fail("no trailer fell in a clock stop");
  endtask

  initial begin : main
    int final_edge;
    int last_done;
    logic [31:0] status;

    for (int plane = 0; plane < PLANES; plane++) begin
      plane_slow[plane] = 1'b0;
      move_due[plane] = 1'b0;
      moved_ps[plane] = -1;
      on_port[plane] = -1;
    end

    power_on_resets(8);

    // every y1 cluster is a seed
    apb_access(1'b1, ADDR_SEED_INNER_X, WHOLE_RANGE, 1'b0, status);
    apb_access(1'b1, ADDR_SEED_INNER_Y, WHOLE_RANGE, 1'b0, status);
    apb_access(1'b0, ADDR_TIMEOUT, 32'h0, 1'b0, status);
    timeout_cycles = status[8:0] == 0 ? 1 : int'(status[8:0]);
    apb_access(1'b0, ADDR_STATUS, 32'h0, 1'b0, status);
    if (status !== 32'h0)
      fail($sformatf("STATUS reads %h after reset", status));

    @(negedge core_clk);
    measuring = 1'b1;
    sending = 1'b1;

    // Two empty slots before each switch let the closes catch up after a timeout close, which takes a place in
    // the close spacing that no slot left for it.
    for (int number = 0; number < SWITCHES; number++) begin
      wait_slots(number == 0 ? 4 : SLOTS_BETWEEN_SWITCHES - 4);
      hold_traffic = 1'b1;
      wait_slots(2);
      hold_traffic = 1'b0;
      wait_slots(2);
      mode_switch(number);
    end
    wait_slots(SLOTS_BETWEEN_SWITCHES);

    // drain
    stop_traffic = 1'b1;
    wait_slots(2);
    last_done = edge_count + timeout_cycles;
    final_edge = last_done + SPACING_FAST * 8 + LATENCY + DRAIN_EDGES;
    while (edge_count < final_edge)
      @(negedge core_clk);
    measuring = 1'b0;
    sending = 1'b0;

    model_events();
    report_switches();
    match_records();
    judge_first_after_window();
    judge_events();
    judge_leftovers();
    $display("RESULT switches %0d", switches_done);
    $display("RESULT stops %0d", stops);
    $display("RESULT shortest_high_ps %0d", shortest_high_ps);
    $display("RESULT shortest_low_ps %0d", shortest_low_ps);
    $display("RESULT longest_low_ps %0d", longest_low_ps);
    $display("RESULT events %0d", events.size());
    $display("RESULT events_judged %0d %0d %0d", events_judged, clean_judged, window_judged);
    $display("RESULT first_after_window %0d %0d", first_after_judged, first_after_clean);
    $display("RESULT flag7_checked %0d", flag7_seen);
    $display("RESULT words_lost_in_stops %0d %0d %0d", words_lost_in_stops, trailers_lost_in_stops,
             headers_lost_in_stops);
    $display("RESULT words_lost_elsewhere %0d", words_lost_elsewhere);
    $display("RESULT words_twice %0d", words_twice);
    $display("RESULT records %0d", records_seen);
    $display("RESULT errors %0d", errors);
    $display("MODE SWITCH %s", errors == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
