// Self-checking top-level testbench of tsf_slice, driven by tests/cases/<test>.vec
module tsf_slice_tb;

  localparam int APB_WINDOW = 48;
  localparam int QUIET_EDGES = 150;
  localparam int SHIFT_SETTLE_EDGES = 4;
  localparam real WATCHDOG_US = 3000.0;
  localparam string VERDICT = "BENCH";
  localparam logic [11:0] ADDR_ERR_STATUS = 12'h018;

  `include "tsf_slice_harness.svh"

  // run settings
  string test_name = "workload";
  int checks = 0;

  // sender clock
  logic sender_slow = 1'b0;

  task automatic wait_sender_edge();
    if (sender_slow)
      @(posedge clk_bx2);
    else
      @(posedge clk_bx3);
  endtask

  function automatic real sender_period();
    return sender_slow ? fast_period * 1.5 : fast_period;
  endfunction

  // phase storage
  typedef enum int {PHASE_EXACT, PHASE_LOOSE, PHASE_EDGE} phase_kind_t;

  typedef struct {
    int number;
    int completion;
    int close;
    int records;
  } event_line_t;

  typedef struct {
    int number;
    int first_header;
    int trailer_mask;
    int last_trailer;
    int slot;
    int completion;
    int close;
  } bench_event_t;

  int phase_number = 0;
  int traffic_edge = -1;
  phase_kind_t phase_kind;
  bit phase_latency;
  bit phase_throughput;
  int phase_end;
  real edge_time [int];
  bit chain_next = 1'b0;
  int timeout_cycles = 200;

  logic [31:0] word_at [int];
  logic [63:0] record_at [int];
  logic [7:0] flags_at [int];
  bit mark_at [int];
  bit allowed_event [int];
  typedef logic [63:0] record_list_t [$];
  record_list_t loose_expected [int];
  record_list_t loose_seen [int];
  logic [7:0] loose_event_flags [int];
  event_line_t model_events [$];
  int reset_core_edge;
  int reset_core_hold;
  int reset_apb_edge;
  int reset_apb_hold;
  int scan_hold_edge;
  int scan_hold_edges;
  logic [63:0] held_at [int];

  logic [63:0] seen_record [int];
  bit bad_edge [int];

  // phases around one register write whose edge the outputs show
  typedef struct {
    int first;
    int last;
    logic [7:0] flags;
  } stream_line_t;

  typedef struct {
    int at_edge;
    logic [7:0] flags;
  } cause_line_t;

  logic [7:0] edge_old_mask;
  logic [7:0] edge_new_mask;
  stream_line_t edge_streams [$];
  cause_line_t edge_causes [$];
  logic [7:0] edge_flags_seen [int];
  int mask_edge_phases = 0;
  int same_edge_set = 0;
  int same_edge_clear = 0;

  // flags at the port since ERR_STATUS was last cleared
  logic [7:0] flags_seen = 8'h00;

  task automatic note_flags();
    if ((^err_flags) !== 1'bx)
      flags_seen |= err_flags;
  endtask

  // figures over the run
  int latency_count = 0;
  int latency_min = 0;
  int latency_max = 0;
  int throughput_events = 0;
  int throughput_correct = 0;
  int throughput_cycles = 0;
  real throughput_start_ns = 0.0;
  real throughput_end_ns = 0.0;

  // output monitor between phases
  bit quiet_check = 1'b0;
  bit in_phase = 1'b0;

  task automatic check_scan_out();
    if (scan_out !== 16'h0000)
      fail($sformatf("scan_out is %h in functional mode", scan_out));
  endtask

  always @(posedge clk_bx3 or posedge clk_bx2) begin
    if (quiet_check && !in_phase) begin
      checks++;
      if (seg_valid !== 1'b0 || seg_data !== 64'h0 || err_flags !== 8'h00)
        fail($sformatf("output while no traffic is running: seg_valid %b seg_data %h err_flags %h",
                       seg_valid, seg_data, err_flags));
      check_scan_out();
    end
  end

  // APB requester
  typedef enum int {
    OP_WRITE, OP_WRITE_ERROR, OP_WRITE_ANY, OP_READ, OP_READ_ERROR, OP_READ_ANY, OP_READ_BACK, OP_READ_STICKY,
    OP_SWITCH
  } apb_kind_t;

  typedef struct {
    int phase;
    int at_edge;
    apb_kind_t kind;
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] other;
    bit first_cycle;
    bit timed;
    string text;
  } apb_op_t;

  apb_op_t apb_queue [$];
  int write_outcome [int];
  bit window_closed = 1'b0;
  bit apb_busy = 1'b0;
  bit apb_checks_on = 1'b0;
  int presetn_low_edges = 0;

  // access length of completed transfers
  int access_shortest = 1000;
  int access_longest = 0;
  int access_outside = 0;
  string access_first = "";

  task automatic note_access_cycles(input string what, input int access_cycles);
    if (access_cycles < access_shortest)
      access_shortest = access_cycles;
    if (access_cycles > access_longest)
      access_longest = access_cycles;
    if (access_cycles < 4 || access_cycles > 9) begin
      if (access_outside == 0)
        access_first = $sformatf("%s took %0d at %0.3f ns", what, access_cycles, $realtime);
      access_outside++;
    end
  endtask

  task automatic apb_expect(input apb_op_t op, input logic [31:0] rdata, input logic slverr, input bit abandoned,
                            input int access_cycles);
    string what;
    string direction;
    direction = "read";
    if (op.kind inside {OP_WRITE, OP_WRITE_ERROR, OP_WRITE_ANY, OP_SWITCH})
      direction = "write";
    what = $sformatf("APB %s %h (%s)", direction, op.address, op.text);
    checks++;
    if (abandoned) begin
      if (op.kind == OP_WRITE_ANY)
        write_outcome[int'(op.address)] = 2;
      else
        fail($sformatf("%s was cut short by presetn", what));
      return;
    end
    if (slverr === 1'bx || (^rdata) === 1'bx)
      fail($sformatf("%s completed with unknown slverr %b or rdata %h", what, slverr, rdata));
    if (op.first_cycle && access_cycles != 1)
      fail($sformatf("%s took %0d access cycles, expected completion in the first", what, access_cycles));
    if (slverr === 1'b0)
      note_access_cycles(what, access_cycles);
    case (op.kind)
      OP_WRITE, OP_SWITCH:
        if (slverr !== 1'b0)
          fail($sformatf("%s completed with apb_slverr", what));
      OP_WRITE_ERROR:
        if (slverr !== 1'b1)
          fail($sformatf("%s completed without apb_slverr", what));
      OP_WRITE_ANY: begin
        write_outcome[int'(op.address)] = slverr ? 0 : 1;
        $display("%s completed %s", what, slverr ? "with apb_slverr" : "normally");
      end
      OP_READ:
        if (slverr !== 1'b0 || rdata !== op.data)
          fail($sformatf("%s returned %h slverr %b, expected %h", what, rdata, slverr, op.data));
      OP_READ_STICKY:
        if (slverr !== 1'b0 || rdata !== {24'h0, flags_seen})
          fail($sformatf("%s after phase %0d returned %h slverr %b, expected %h, the flags seen since the last clear",
                         what, phase_number, rdata, slverr, flags_seen));
      OP_READ_ERROR:
        if (slverr !== 1'b1 || rdata !== 32'h0)
          fail($sformatf("%s returned %h slverr %b, expected 0 with apb_slverr", what, rdata, slverr));
      OP_READ_ANY:
        if ((slverr === 1'b1 && rdata === 32'h0) || (slverr === 1'b0 && rdata === op.data))
          $display("%s completed %s", what, slverr ? "with apb_slverr" : "normally");
        else
          fail($sformatf("%s returned %h slverr %b, expected %h, or 0 with apb_slverr", what, rdata, slverr,
                         op.data));
      OP_READ_BACK: begin
        int outcome;
        outcome = write_outcome.exists(int'(op.address)) ? write_outcome[int'(op.address)] : 0;
        if (slverr !== 1'b0)
          fail($sformatf("%s completed with apb_slverr", what));
        else if (!((outcome != 0 && rdata === op.data) || (outcome != 1 && rdata === op.other)))
          fail($sformatf("%s returned %h, expected %h after a write that %s", what, rdata,
                         outcome == 0 ? op.other : op.data,
                         outcome == 0 ? "failed" : outcome == 1 ? "completed" : "presetn cut short"));
      end
      default: ;
    endcase
  endtask

  task automatic apb_switch(input apb_op_t op);
    logic [31:0] rdata;
    logic slverr;
    bit abandoned;
    int cycles;
    int polls;
    apb_transfer(1'b1, ADDR_MODE, op.data, rdata, slverr, abandoned, cycles);
    apb_expect(op, rdata, slverr, abandoned, cycles);
    // The senders move to the new clock once the write has completed, which is inside the switch window.
    sender_slow = op.data[0];
    polls = 0;
    forever begin
      apb_transfer(1'b0, ADDR_STATUS, 32'h0, rdata, slverr, abandoned, cycles);
      polls++;
      checks++;
      if (slverr !== 1'b0 || abandoned) begin
        fail("STATUS read during a mode switch failed");
        break;
      end
      if (polls == 1 && rdata[1] !== 1'b1)
        fail($sformatf("STATUS reads %h right after the MODE write, expected the switch window open", rdata));
      if (rdata === {30'h0, 1'b0, op.data[0]}) begin
        window_closed = 1'b1;
        $display("mode %0d: STATUS shows the switch window closed at edge %0d after %0d reads", op.data[0],
                 traffic_edge, polls);
        break;
      end
      if (rdata[31:2] !== 30'h0 || (rdata[1] === 1'b0 && rdata[0] !== op.data[0])) begin
        fail($sformatf("STATUS reads %h during a switch to mode %0d", rdata, op.data[0]));
        break;
      end
      if (polls > 200) begin
        fail("the switch window never closed");
        break;
      end
    end
  endtask

  initial begin : apb_requester
    apb_op_t op;
    logic [31:0] rdata;
    logic slverr;
    bit abandoned;
    int cycles;
    forever begin
      wait (apb_queue.size() > 0);
      op = apb_queue[0];
      wait (phase_number > op.phase || (phase_number == op.phase && traffic_edge >= op.at_edge));
      if (!presetn)
        wait (presetn);
      apb_busy = 1'b1;
      case (op.kind)
        OP_SWITCH:
          apb_switch(op);
        default: begin
          apb_transfer(op.kind inside {OP_WRITE, OP_WRITE_ERROR, OP_WRITE_ANY}, op.address, op.data, rdata, slverr,
                       abandoned, cycles);
          apb_expect(op, rdata, slverr, abandoned, cycles);
          if (op.kind inside {OP_WRITE, OP_WRITE_ANY} && op.address[11:2] == ADDR_ERR_STATUS[11:2] &&
              !abandoned && slverr === 1'b0)
            flags_seen &= ~op.data[7:0];
        end
      endcase
      if (op.timed && phase_number == op.phase && traffic_edge > op.at_edge + APB_WINDOW)
        fail($sformatf("APB access to %h started at edge %0d ended at edge %0d, after the %0d edges the vectors allow",
                       op.address, op.at_edge, traffic_edge, APB_WINDOW));
      if (op.kind == OP_WRITE && op.address[11:2] == ADDR_TIMEOUT[11:2])
        timeout_cycles = op.data[8:0] == 9'h0 ? 1 : int'(op.data[8:0]);
      void'(apb_queue.pop_front());
      apb_busy = 1'b0;
    end
  end

  task automatic apb_flush();
    wait (apb_queue.size() == 0 && !apb_busy);
  endtask

  // APB completer checks
  always @(posedge pclk) begin
    if (!presetn)
      presetn_low_edges++;
    else
      presetn_low_edges = 0;
    if (apb_checks_on) begin
      // The outputs clear at the first pclk edge after presetn falls, so a register outside sees 0 from the second.
      if (presetn_low_edges >= 2) begin
        checks++;
        if (apb_ready !== 1'b0 || apb_slverr !== 1'b0 || apb_rdata !== 32'h0)
          fail($sformatf("APB outputs ready %b slverr %b rdata %h while presetn is low", apb_ready, apb_slverr,
                         apb_rdata));
      end else if (presetn && !(apb_sel && apb_enable && apb_ready === 1'b1) && apb_rdata !== 32'h0) begin
        fail($sformatf("apb_rdata is %h outside the last access cycle", apb_rdata));
      end
    end
  end

  // hit senders
  task automatic drive_words(input int at_edge, input bit stopped);
    for (int plane = 0; plane < PLANES; plane++) begin
      if (!stopped && word_at.exists(at_edge * 8 + plane)) begin
        hit_valid[plane] = 1'b1;
        hit_data[plane] = word_at[at_edge * 8 + plane];
      end else begin
        hit_valid[plane] = 1'b0;
        hit_data[plane] = $urandom;
      end
    end
  endtask

  // output checks
  // What is sampled at edge E was taken by the output register at E - 1, which is its port edge.
  task automatic check_exact(input int at_edge, input bit in_reset, input bit scan_shifted);
    int port_edge;
    logic expect_valid;
    logic [63:0] expect_data;
    logic [7:0] expect_flags;
    port_edge = at_edge - 1;
    checks++;
    check_scan_out();
    if (scan_shifted) begin
      check_held(port_edge);
      return;
    end
    expect_valid = !in_reset && record_at.exists(port_edge);
    expect_data = expect_valid ? record_at[port_edge] : 64'h0;
    expect_flags = (!in_reset && flags_at.exists(port_edge)) ? flags_at[port_edge] : 8'h00;
    if (seg_valid === 1'b1)
      seen_record[port_edge] = seg_data;
    if (seg_valid !== expect_valid || seg_data !== expect_data) begin
      bad_edge[port_edge] = 1'b1;
      fail($sformatf("phase %0d edge %0d: seg_valid %b seg_data %h, expected %b %h", phase_number, port_edge,
                     seg_valid, seg_data, expect_valid, expect_data));
    end
    if (err_flags !== expect_flags) begin
      bad_edge[port_edge] = 1'b1;
      fail($sformatf("phase %0d edge %0d: err_flags %h, expected %h", phase_number, port_edge, err_flags,
                     expect_flags));
    end
    if (!in_reset)
      note_flags();
  endtask

  task automatic sample_edge_phase(input int at_edge);
    checks++;
    check_scan_out();
    note_flags();
    edge_flags_seen[at_edge - 1] = err_flags;
    if (seg_valid !== 1'b0 || seg_data !== 64'h0)
      fail($sformatf("phase %0d edge %0d: seg_valid %b seg_data %h in a phase without records", phase_number,
                     at_edge - 1, seg_valid, seg_data));
  endtask

  // The first edge of a stream that shows the new mask on a bit that the write changes gives the last edge with
  // the old one. Every bit of err_flags, and so the single causes, must follow that same edge.
  task automatic finish_edge_phase();
    logic [7:0] changed;
    logic [7:0] causes_at [int];
    int last_old;
    changed = edge_old_mask ^ edge_new_mask;
    foreach (edge_streams[index])
      for (int at_edge = edge_streams[index].first; at_edge <= edge_streams[index].last; at_edge++)
        causes_at[at_edge] = (causes_at.exists(at_edge) ? causes_at[at_edge] : 8'h00) | edge_streams[index].flags;
    foreach (edge_causes[index])
      causes_at[edge_causes[index].at_edge] = (causes_at.exists(edge_causes[index].at_edge) ?
          causes_at[edge_causes[index].at_edge] : 8'h00) | edge_causes[index].flags;

    last_old = phase_end;
    if (changed != 8'h00) begin
      last_old = -1;
      foreach (edge_streams[index]) begin
        logic [7:0] bits;
        bits = edge_streams[index].flags & changed;
        if (bits == 8'h00 || last_old >= 0)
          continue;
        for (int at_edge = edge_streams[index].first + 1; at_edge <= edge_streams[index].last; at_edge++) begin
          if (edge_flags_seen.exists(at_edge) && (edge_flags_seen[at_edge] & bits) === (~edge_new_mask & bits) &&
              edge_flags_seen.exists(at_edge - 1) &&
              (edge_flags_seen[at_edge - 1] & bits) === (~edge_old_mask & bits)) begin
            last_old = at_edge - 1;
            break;
          end
        end
      end
      checks++;
      if (last_old < 0) begin
        fail($sformatf("phase %0d: no stream shows ERR_MASK going from %h to %h", phase_number, edge_old_mask,
                       edge_new_mask));
        return;
      end
    end

    foreach (edge_flags_seen[port_edge]) begin
      logic [7:0] expect_flags;
      expect_flags = causes_at.exists(port_edge) ?
          causes_at[port_edge] & ~(port_edge <= last_old ? edge_old_mask : edge_new_mask) : 8'h00;
      checks++;
      if (edge_flags_seen[port_edge] !== expect_flags)
        fail($sformatf("phase %0d edge %0d: err_flags %h, expected %h with ERR_MASK %h up to edge %0d and %h after",
                       phase_number, port_edge, edge_flags_seen[port_edge], expect_flags, edge_old_mask, last_old,
                       edge_new_mask));
    end

    if (changed == 8'h00)
      return;
    mask_edge_phases++;
    foreach (edge_causes[index]) begin
      if ((edge_causes[index].flags & changed) == 8'h00)
        continue;
      $display("phase %0d: ERR_MASK %h to %h, old mask up to edge %0d, cause of %h at edge %0d", phase_number,
               edge_old_mask, edge_new_mask, last_old, edge_causes[index].flags, edge_causes[index].at_edge);
      if (edge_causes[index].at_edge == last_old) begin
        if ((edge_causes[index].flags & edge_new_mask) != 8'h00)
          same_edge_set++;
        else
          same_edge_clear++;
      end
    end
  endtask

  // A record whose memory read fell while scan_en was high must not reach the port, in either half. Anything
  // else may be seen there, because a shift in the netlist changes every scanned register.
  task automatic check_held(input int port_edge);
    logic [63:0] held;
    if (!held_at.exists(port_edge))
      return;
    held = held_at[port_edge];
    checks++;
    if (seg_data[63:32] === held[63:32] || seg_data[31:1] === held[31:1])
      fail($sformatf("phase %0d edge %0d: seg_data %h carries record %h, read while scan_en was high", phase_number,
                     port_edge, seg_data, held));
  endtask

  int loose_records = 0;
  int loose_flags = 0;

  task automatic check_loose(input int at_edge);
    checks++;
    check_scan_out();
    note_flags();
    if (seg_valid === 1'b1) begin
      int number;
      number = int'(seg_data[63:56]);
      loose_records++;
      // The event flags leave with the first record, at C + 72.
      if (loose_event_flags.exists(number) && !loose_seen.exists(number) && err_flags !== loose_event_flags[number])
        fail($sformatf("phase %0d edge %0d: event %h left its first record with err_flags %h, expected %h",
                       phase_number, at_edge, number, err_flags, loose_event_flags[number]));
      loose_seen[number].push_back(seg_data);
      if (!allowed_event.exists(number))
        fail($sformatf("phase %0d edge %0d: record %h of an event that was never sent", phase_number, at_edge,
                       seg_data));
    end else if (seg_valid !== 1'b0 || seg_data !== 64'h0) begin
      fail($sformatf("phase %0d edge %0d: seg_valid %b with seg_data %h", phase_number, at_edge, seg_valid,
                     seg_data));
    end
    if ((^err_flags) === 1'bx)
      fail($sformatf("phase %0d edge %0d: err_flags %b", phase_number, at_edge, err_flags));
    else if (err_flags != 8'h00)
      loose_flags++;
  endtask

  // resets
  task automatic start_apb_reset(input int pclk_cycles);
    presetn = 1'b0;
    apb_checks_on = 1'b1;
    fork
      begin
        repeat (pclk_cycles) @(posedge pclk);
        #(2.0);
        presetn = 1'b1;
      end
    join_none
  endtask

  task automatic release_core_reset();
    real half;
    half = sender_period() / 2.0;
    fork
      begin
        #(half);
        rst_n = 1'b1;
      end
    join_none
  endtask

  // phases
  task automatic run_exact_phase();
    bit chained;
    bit in_reset;
    bit scan_shifted;
    chained = chain_next;
    chain_next = 1'b0;
    in_reset = 1'b0;
    scan_shifted = 1'b0;
    seen_record.delete();
    bad_edge.delete();
    in_phase = 1'b1;
    if (!chained)
      wait_sender_edge();
    #(DRIVE_DELAY);
    drive_words(0, 1'b0);
    for (int at_edge = 0; at_edge <= phase_end; at_edge++) begin
      wait_sender_edge();
      traffic_edge = at_edge;
      if (phase_throughput)
        edge_time[at_edge] = $realtime;
      // A shift in the netlist can leave core_clk stopped by a scrambled mode request, and the core reset then
      // clears the outputs only once the clock mux has returned to the fast clock, a few edges later.
      if (phase_kind == PHASE_EDGE)
        sample_edge_phase(at_edge);
      else
        check_exact(at_edge, in_reset && at_edge > reset_core_edge,
                    scan_shifted && at_edge > scan_hold_edge &&
                    !(in_reset && at_edge > reset_core_edge + SHIFT_SETTLE_EDGES));
      if (at_edge == phase_end)
        break;
      #(DRIVE_DELAY);
      // The APB outputs are left unchecked from the shift until presetn falls, for the same reason as the records.
      if (at_edge + 1 == scan_hold_edge) begin
        scan_en = 1'b1;
        scan_shifted = 1'b1;
        apb_checks_on = 1'b0;
      end
      if (at_edge + 1 == scan_hold_edge + scan_hold_edges)
        scan_en = 1'b0;
      if (at_edge + 1 == reset_core_edge) begin
        rst_n = 1'b0;
        in_reset = 1'b1;
        flags_seen = 8'h00;
        sender_slow = 1'b0;
        timeout_cycles = 200;
      end
      if (at_edge + 1 == reset_apb_edge)
        start_apb_reset(reset_apb_hold);
      drive_words(at_edge + 1, 1'b0);
    end
    if (in_reset) begin
      release_core_reset();
      chain_next = 1'b1;
    end else begin
      #(DRIVE_DELAY);
      drive_words(-1, 1'b1);
    end
    traffic_edge = phase_end + 1;
    if (phase_kind == PHASE_EDGE)
      finish_edge_phase();
    else
      finish_exact_phase();
    in_phase = 1'b0;
  endtask

  task automatic run_loose_phase();
    bit stopped;
    int stop_edge;
    int quiet;
    int at_edge;
    stopped = 1'b0;
    stop_edge = phase_end + 1;
    window_closed = 1'b0;
    in_phase = 1'b1;
    wait_sender_edge();
    #(DRIVE_DELAY);
    drive_words(0, 1'b0);
    quiet = 0;
    at_edge = 0;
    forever begin
      wait_sender_edge();
      traffic_edge = at_edge;
      check_loose(at_edge);
      if (seg_valid !== 1'b0 || err_flags !== 8'h00)
        quiet = 0;
      else
        quiet++;
      if (at_edge >= phase_end && quiet >= QUIET_EDGES && apb_queue.size() == 0 && !apb_busy)
        break;
      if (at_edge > phase_end + 4000) begin
        fail("outputs never went quiet after a mode switch");
        break;
      end
      #(DRIVE_DELAY);
      if (!stopped && window_closed && mark_at.exists(at_edge + 1)) begin
        stopped = 1'b1;
        stop_edge = at_edge + 1;
      end
      drive_words(at_edge + 1, stopped || at_edge + 1 > phase_end);
      at_edge++;
    end
    checks++;
    if (!window_closed)
      fail($sformatf("phase %0d: the switch window had not closed by the end of the traffic", phase_number));
    foreach (loose_event_flags[number]) begin
      checks++;
      if (!loose_seen.exists(number))
        fail($sformatf("phase %0d: event %h left no record to carry its flags", phase_number, number));
    end
    foreach (loose_expected[number]) begin
      checks++;
      if (!loose_seen.exists(number) || loose_seen[number] != loose_expected[number])
        fail($sformatf("phase %0d: event %h left %0d records, or other records than the %0d expected", phase_number,
                       number, loose_seen.exists(number) ? loose_seen[number].size() : 0,
                       loose_expected[number].size()));
    end
    $display("phase %0d: mode switch with traffic, words until edge %0d, quiet from edge %0d, %0d records and %0d flag edges",
             phase_number, stop_edge - 1, at_edge - QUIET_EDGES, loose_records, loose_flags);
    loose_records = 0;
    loose_flags = 0;
    in_phase = 1'b0;
  endtask

  // close rule and figures
  task automatic finish_exact_phase();
    bench_event_t open_events [int];
    bench_event_t done_events [$];
    bench_event_t closed [$];
    int keys [$];
    int spacing;
    int previous_close;
    int correct;
    spacing = sender_slow ? 16 : 24;
    if (!phase_latency && !phase_throughput)
      return;

    // events from the words driven
    for (int at_edge = 0; at_edge <= phase_end; at_edge++) begin
      for (int plane = 0; plane < PLANES; plane++) begin
        logic [31:0] word;
        int number;
        if (!word_at.exists(at_edge * 8 + plane))
          continue;
        word = word_at[at_edge * 8 + plane];
        number = int'(word[29:22]);
        if (word[31:30] == 2'b01) begin
          if (!open_events.exists(number)) begin
            bench_event_t fresh;
            fresh.number = number;
            fresh.first_header = at_edge;
            fresh.trailer_mask = 0;
            fresh.last_trailer = -1;
            fresh.slot = number >> 3;
            fresh.completion = at_edge + timeout_cycles;
            fresh.close = -1;
            open_events[number] = fresh;
          end
        end else if (word[31:30] == 2'b11 && open_events.exists(number)) begin
          open_events[number].trailer_mask |= 1 << plane;
          open_events[number].last_trailer = at_edge;
          if (open_events[number].trailer_mask == 'h3f) begin
            if (at_edge <= open_events[number].completion)
              open_events[number].completion = at_edge;
            done_events.push_back(open_events[number]);
            open_events.delete(number);
          end
        end
      end
    end
    foreach (open_events[number])
      done_events.push_back(open_events[number]);
    done_events.sort() with (item.completion * 64 + item.slot);

    previous_close = -100000;
    foreach (done_events[index]) begin
      bench_event_t entry;
      entry = done_events[index];
      entry.close = entry.completion > previous_close + spacing ? entry.completion : previous_close + spacing;
      previous_close = entry.close;
      closed.push_back(entry);
    end

    // agreement with the reference model
    checks++;
    if (closed.size() != model_events.size()) begin
      fail($sformatf("phase %0d: the close rule gives %0d events, the vectors list %0d", phase_number, closed.size(),
                     model_events.size()));
    end else begin
      foreach (closed[index]) begin
        if (closed[index].number != model_events[index].number ||
            closed[index].completion != model_events[index].completion ||
            closed[index].close != model_events[index].close)
          fail($sformatf("phase %0d: close rule gives event %h complete %0d close %0d, the vectors %h %0d %0d",
                         phase_number, closed[index].number, closed[index].completion, closed[index].close,
                         model_events[index].number, model_events[index].completion, model_events[index].close));
      end
    end

    // latency and correct events
    correct = 0;
    foreach (closed[index]) begin
      int first;
      int expected;
      bit good;
      first = -1;
      for (int at_edge = closed[index].close; at_edge <= closed[index].close + LATENCY + 200; at_edge++) begin
        if (seen_record.exists(at_edge) && int'(seen_record[at_edge][63:56]) == closed[index].number) begin
          first = at_edge;
          break;
        end
      end
      expected = index < model_events.size() ? model_events[index].records : 0;
      good = 1'b1;
      if (first >= 0) begin
        int latency;
        latency = first - closed[index].close;
        if (latency_count == 0 || latency < latency_min)
          latency_min = latency;
        if (latency_count == 0 || latency > latency_max)
          latency_max = latency;
        latency_count++;
        if (latency != LATENCY) begin
          good = 1'b0;
          fail($sformatf("phase %0d: event %h closed at %0d, first record at %0d, latency %0d", phase_number,
                         closed[index].number, closed[index].close, first, latency));
        end
      end else if (expected > 0) begin
        good = 1'b0;
        fail($sformatf("phase %0d: event %h closed at %0d left no record", phase_number, closed[index].number,
                       closed[index].close));
      end
      for (int offset = 0; offset < expected; offset++)
        if (bad_edge.exists(closed[index].close + LATENCY + offset))
          good = 1'b0;
      if (good)
        correct++;
    end

    if (phase_throughput && closed.size() > 0) begin
      throughput_events += closed.size();
      throughput_correct += correct;
      throughput_cycles += closed[closed.size() - 1].close + spacing - closed[0].close;
      if (edge_time.exists(closed[0].close))
        throughput_start_ns = edge_time[closed[0].close];
      if (edge_time.exists(closed[closed.size() - 1].close + spacing))
        throughput_end_ns = edge_time[closed[closed.size() - 1].close + spacing];
      $display("phase %0d: %0d events closed from edge %0d to %0d, %0d with every record correct", phase_number,
               closed.size(), closed[0].close, closed[closed.size() - 1].close, correct);
    end
  endtask

  // vector file
  task automatic clear_phase();
    word_at.delete();
    record_at.delete();
    flags_at.delete();
    mark_at.delete();
    model_events.delete();
    loose_expected.delete();
    loose_seen.delete();
    loose_event_flags.delete();
    reset_core_edge = -1;
    reset_core_hold = 0;
    reset_apb_edge = -1;
    reset_apb_hold = 0;
    scan_hold_edge = -1;
    scan_hold_edges = 0;
    held_at.delete();
    edge_streams.delete();
    edge_causes.delete();
    edge_flags_seen.delete();
    edge_old_mask = 8'h00;
    edge_new_mask = 8'h00;
    phase_end = 0;
    phase_latency = 1'b0;
    phase_throughput = 1'b0;
    edge_time.delete();
  endtask

  function automatic apb_kind_t apb_kind_of(input string name, output bit first_cycle, output bit known);
    first_cycle = 1'b0;
    known = 1'b1;
    case (name)
      "write": return OP_WRITE;
      "writeerr": return OP_WRITE_ERROR;
      "writeerr1": begin first_cycle = 1'b1; return OP_WRITE_ERROR; end
      "writeany": return OP_WRITE_ANY;
      "read": return OP_READ;
      "readerr": return OP_READ_ERROR;
      "readerr1": begin first_cycle = 1'b1; return OP_READ_ERROR; end
      "readany": return OP_READ_ANY;
      "readback": return OP_READ_BACK;
      "readsticky": return OP_READ_STICKY;
      "switch": return OP_SWITCH;
      default: begin known = 1'b0; return OP_READ; end
    endcase
  endfunction

  task automatic queue_apb(input int phase, input int at_edge, input string name, input logic [11:0] address,
                           input logic [31:0] data, input logic [31:0] other, input bit timed, input string line);
    apb_op_t op;
    bit known;
    op.phase = phase;
    op.at_edge = at_edge;
    op.kind = apb_kind_of(name, op.first_cycle, known);
    op.address = address;
    op.data = data;
    op.other = other;
    op.timed = timed && op.kind inside {OP_WRITE, OP_READ, OP_READ_ANY, OP_READ_BACK, OP_READ_STICKY, OP_WRITE_ANY};
    op.text = line;
    if (!known)
      fail($sformatf("unknown APB operation in '%s'", line));
    apb_queue.push_back(op);
  endtask

  typedef string token_list_t [$];

  function automatic token_list_t split_line(input string line);
    token_list_t tokens;
    int first;
    first = -1;
    for (int index = 0; index <= line.len(); index++) begin
      bit blank;
      blank = index == line.len() || line[index] inside {8'd9, 8'd10, 8'd13, 8'd32};
      if (blank && first >= 0) begin
        tokens.push_back(line.substr(first, index - 1));
        first = -1;
      end else if (!blank && first < 0) begin
        first = index;
      end
    end
    return tokens;
  endfunction

  function automatic logic [63:0] hex_of(input string token);
    logic [63:0] value;
    value = '0;
    void'($sscanf(token, "%h", value));
    return value;
  endfunction

  task automatic run_action(input string line, input token_list_t tokens);
    if (tokens.size() == 3 && tokens[1] == "mode") begin
      queue_apb(phase_number, -1, "switch", ADDR_MODE, tokens[2].atoi(), 0, 1'b0, line);
      apb_flush();
      $display("mode %0d in use", tokens[2].atoi());
    end else if (tokens.size() == 3 && tokens[1] == "wait") begin
      repeat (tokens[2].atoi()) wait_sender_edge();
    end else begin
      fail($sformatf("unknown action '%s'", line));
    end
  endtask

  task automatic run_vectors(input string path);
    int file;
    string line;
    token_list_t tokens;
    int size;
    bit phase_open;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    phase_open = 1'b0;
    while (!$feof(file)) begin
      line = "";
      if ($fgets(line, file) == 0)
        break;
      tokens = split_line(line);
      size = tokens.size();
      if (size == 0 || tokens[0][0] == "#")
        continue;
      line = tokens[0];
      for (int index = 1; index < size; index++)
        line = {line, " ", tokens[index]};
      case (tokens[0])
        "phase": begin
          clear_phase();
          phase_number++;
          traffic_edge = -1;
          phase_kind = PHASE_EXACT;
          if (size > 1 && tokens[1] == "loose")
            phase_kind = PHASE_LOOSE;
          else if (size > 1 && tokens[1] == "edge")
            phase_kind = PHASE_EDGE;
          for (int index = 2; index < size; index++) begin
            if (phase_kind == PHASE_EDGE)
              fail($sformatf("a phase edge takes no option in '%s'", line));
            else if (tokens[index] == "latency")
              phase_latency = 1'b1;
            else if (tokens[index] == "throughput")
              phase_throughput = 1'b1;
            else
              fail($sformatf("unknown phase option in '%s'", line));
          end
          phase_open = 1'b1;
        end
        "config":
          if (size != 3) begin
            fail($sformatf("cannot read '%s'", line));
          end else begin
            queue_apb(phase_number, -1, "write", hex_of(tokens[1]), hex_of(tokens[2]), 0, 1'b0, line);
            apb_flush();
          end
        "word":
          if (size != 4 || !phase_open || tokens[2].atoi() >= PLANES)
            fail($sformatf("cannot read '%s'", line));
          else
            word_at[tokens[1].atoi() * 8 + tokens[2].atoi()] = hex_of(tokens[3]);
        "record":
          if (size != 3)
            fail($sformatf("cannot read '%s'", line));
          else
            record_at[tokens[1].atoi()] = hex_of(tokens[2]);
        "held":
          if (size != 3)
            fail($sformatf("cannot read '%s'", line));
          else
            held_at[tokens[1].atoi()] = hex_of(tokens[2]);
        "flags":
          if (size != 3)
            fail($sformatf("cannot read '%s'", line));
          else
            flags_at[tokens[1].atoi()] = hex_of(tokens[2]);
        "event":
          if (size != 5) begin
            fail($sformatf("cannot read '%s'", line));
          end else begin
            event_line_t entry;
            entry.number = int'(hex_of(tokens[1]));
            entry.completion = tokens[2].atoi();
            entry.close = tokens[3].atoi();
            entry.records = tokens[4].atoi();
            model_events.push_back(entry);
            allowed_event[entry.number] = 1'b1;
          end
        "allow":
          allowed_event[int'(hex_of(tokens[1]))] = 1'b1;
        "masks":
          if (size != 3 || !phase_open || phase_kind != PHASE_EDGE) begin
            fail($sformatf("cannot read '%s'", line));
          end else begin
            edge_old_mask = hex_of(tokens[1]);
            edge_new_mask = hex_of(tokens[2]);
          end
        "stream":
          if (size != 4 || !phase_open || phase_kind != PHASE_EDGE) begin
            fail($sformatf("cannot read '%s'", line));
          end else begin
            stream_line_t entry;
            entry.first = tokens[1].atoi();
            entry.last = tokens[2].atoi();
            entry.flags = hex_of(tokens[3]);
            edge_streams.push_back(entry);
          end
        "cause":
          if (size != 3 || !phase_open || phase_kind != PHASE_EDGE) begin
            fail($sformatf("cannot read '%s'", line));
          end else begin
            cause_line_t entry;
            entry.at_edge = tokens[1].atoi();
            entry.flags = hex_of(tokens[2]);
            edge_causes.push_back(entry);
          end
        "mark":
          mark_at[tokens[1].atoi()] = 1'b1;
        "expect":
          if (size != 3)
            fail($sformatf("cannot read '%s'", line));
          else
            loose_expected[int'(hex_of(tokens[1]))].push_back(hex_of(tokens[2]));
        "eflags":
          if (size != 3)
            fail($sformatf("cannot read '%s'", line));
          else
            loose_event_flags[int'(hex_of(tokens[1]))] = hex_of(tokens[2]);
        "apb", "access":
          if (size < 4 || size > 6) begin
            fail($sformatf("cannot read '%s'", line));
          end else if (!phase_open) begin
            queue_apb(phase_number, -1, tokens[2], hex_of(tokens[3]), size > 4 ? hex_of(tokens[4]) : 0,
                      size > 5 ? hex_of(tokens[5]) : 0, 1'b0, line);
            apb_flush();
          end else begin
            queue_apb(phase_number, tokens[1].atoi(), tokens[2], hex_of(tokens[3]),
                      size > 4 ? hex_of(tokens[4]) : 0, size > 5 ? hex_of(tokens[5]) : 0,
                      phase_kind != PHASE_LOOSE && tokens[0] == "apb", line);
          end
        "at":
          if (size != 4)
            fail($sformatf("cannot read '%s'", line));
          else if (tokens[2] == "reset_core") begin
            reset_core_edge = tokens[1].atoi();
            reset_core_hold = tokens[3].atoi();
          end else if (tokens[2] == "reset_apb") begin
            reset_apb_edge = tokens[1].atoi();
            reset_apb_hold = tokens[3].atoi();
          end else if (tokens[2] == "scan_hold") begin
            scan_hold_edge = tokens[1].atoi();
            scan_hold_edges = tokens[3].atoi();
          end else
            fail($sformatf("unknown step in '%s'", line));
        "end": begin
          phase_end = tokens[1].atoi();
          if (!phase_open)
            fail($sformatf("'%s' without a phase", line));
          else if (phase_kind == PHASE_LOOSE)
            run_loose_phase();
          else
            run_exact_phase();
          phase_open = 1'b0;
        end
        "action":
          run_action(line, tokens);
        default:
          fail($sformatf("cannot read '%s'", line));
      endcase
    end
    $fclose(file);
    apb_flush();
  endtask

  // main sequence
  initial begin : main
    string path;
    string cases;
    cases = "tests/cases";
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", cases));
    path = {cases, "/", test_name, ".vec"};
    $display("clk_bx3 period %0.4f ns, clk_bx2 period %0.4f ns", fast_period, fast_period * 1.5);

    // power-on resets, with the APB outputs checked from the release of presetn
    fork
      power_on_resets(8);
      begin
        wait (presetn);
        apb_checks_on = 1'b1;
      end
    join
    quiet_check = 1'b1;

    run_vectors(path);
    repeat (20) wait_sender_edge();

    if (latency_count > 0) begin
      if (latency_min != latency_max)
        fail($sformatf("latency ranges from %0d to %0d cycles", latency_min, latency_max));
      $display("FIGURE latency_cycles %0d",
               (LATENCY - latency_min > latency_max - LATENCY) ? latency_min : latency_max);
    end
    if (throughput_events > 0) begin
      real cycles_per_event;
      cycles_per_event = throughput_correct > 0 ? real'(throughput_cycles) / real'(throughput_correct) : 1.0e6;
      if (throughput_correct != throughput_events)
        fail($sformatf("%0d of %0d events left every record correctly", throughput_correct, throughput_events));
      $display("FIGURE event_cycles %0.2f", cycles_per_event);
      $display("FIGURE window_start_ns %0.1f", throughput_start_ns);
      $display("FIGURE window_end_ns %0.1f", throughput_end_ns);
    end
    if (mask_edge_phases > 0) begin
      checks++;
      $display("ERR_MASK written at the edge of a cause: %0d phases setting the bit, %0d clearing it", same_edge_set,
               same_edge_clear);
      if (same_edge_set == 0 || same_edge_clear == 0)
        fail("no phase of one direction put a cause at the edge of its ERR_MASK write");
    end
    checks++;
    if (access_outside > 0)
      fail($sformatf("%0d APB transfers took other than 6 or 7 access cycles (%0d to %0d); the first, %s",
                     access_outside, access_shortest, access_longest, access_first));
    checks++;
    if (checks < 100)
      fail($sformatf("only %0d checks ran", checks));
    $display("%0d checks, %0d errors", checks, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
