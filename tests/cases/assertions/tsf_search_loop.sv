// Search loop whose readout may claim a bank eight cycles before the bank's last pair, not four. The
// assertions check must fail on the RTL with this module: a bank is loaded while the search still compares it.
// Seed and pair loop of the search engine
// In each search cycle the loop either takes the next seed of the bank under search and registers its y2 match
// vector, or issues the oldest marked y2 entry with the current seed as a pair and clears its mark. Whether the next
// cycle is a seed cycle, a pair cycle or the end of the event, and whether the next event starts, is worked out one
// cycle ahead and registered, so that a search cycle only reads flags. The same look-ahead gives the bank claim of
// the readout grant for the coming edge.
module tsf_search_loop
  import tsf_pkg::*;
#(
  parameter int ARRAY_DEPTH = 8
) (
  input  logic                              clk,
  input  logic                              reset,
  input  logic [STAMP_BITS-1:0]             now,
  input  logic                              load_start,
  input  logic                              load_bank,
  input  logic                              load_done,
  input  logic                              fill_bank,
  input  logic [1:0][TAG_BITS-1:0]          bank_tag,
  input  logic [1:0]                        bank_overflow,
  input  logic [1:0][25:0]                  seed_head,
  input  logic [1:0][12:0]                  seed_low_x,
  input  logic [1:0][12:0]                  seed_limit_x,
  input  logic [1:0][12:0]                  seed_low_y,
  input  logic [1:0][12:0]                  seed_limit_y,
  input  logic [1:0]                        seed_empty_next,
  input  logic [1:0][ARRAY_DEPTH-1:0][25:0] y2_entries,
  input  logic [1:0][ARRAY_DEPTH-1:0]       y2_valid,
  output logic [1:0]                        seed_pop,
  output logic [1:0]                        bank_claim_ok,
  output logic                              issue_pair,
  output logic                              issue_bank,
  output logic [7:0]                        issue_event,
  output logic [25:0]                       issue_seed,
  output logic [25:0]                       issue_hit,
  output logic                              issue_end,
  output logic [STAMP_BITS-1:0]             issue_stamp,
  output logic [4:0]                        issue_flags
);

  localparam logic [4:0] MODE_BUDGET_FAST = 5'(BUDGET_FAST);
  localparam logic [4:0] MODE_BUDGET_SLOW = 5'(BUDGET_SLOW);
  localparam logic [4:0] CLAIM_LEAD = 5'd8;

  // search context
  logic                   running;
  logic                   pairing;
  logic                   bank;
  logic [ARRAY_DEPTH-1:0] marks;
  logic [25:0]            seed;
  logic [4:0]             seeds_taken;
  logic [4:0]             pairs_taken;
  logic [4:0]             cycles_left;
  logic [7:0]             context_event;
  logic [4:0]             context_seed_cap;
  logic [4:0]             context_pair_cap;
  logic [STAMP_BITS-1:0]  context_stamp;
  logic                   context_overrun;
  logic                   context_timeout;
  logic                   context_overflow;
  logic                   context_protocol;
  logic                   context_truncated;
  logic                   deferred_end;

  // bank status for the claim rule
  logic [1:0] pending;
  logic [1:0] started;
  logic [1:0] ended;

  // seed cycle
  logic [ARRAY_DEPTH-1:0] window_hit;
  logic [ARRAY_DEPTH-1:0] match;

  for (genvar i = 0; i < ARRAY_DEPTH; i++) begin : g_pair_window
    tsf_window_compare u_window (
      .entry_x (y2_entries[bank][i][25:14]),
      .entry_y (y2_entries[bank][i][13:2]),
      .low_x   (seed_low_x[bank]),
      .limit_x (seed_limit_x[bank]),
      .low_y   (seed_low_y[bank]),
      .limit_y (seed_limit_y[bank]),
      .match   (window_hit[i])
    );
  end

  assign match = window_hit & y2_valid[bank];

  // pair cycle: oldest marked entry
  logic [ARRAY_DEPTH-1:0] oldest;
  logic [ARRAY_DEPTH-1:0] remaining;
  logic [25:0]            selected_hit;

  always_comb begin
    logic higher;
    higher = 1'b0;
    for (int i = ARRAY_DEPTH - 1; i >= 0; i--) begin
      oldest[i] = marks[i] & ~higher;
      higher = higher | marks[i];
    end
  end

  always_comb begin
    selected_hit = '0;
    for (int i = 0; i < ARRAY_DEPTH; i++) begin
      selected_hit = selected_hit | ({26{oldest[i]}} & y2_entries[bank][i]);
    end
  end

  assign remaining = marks & ~oldest;

  // state after this cycle's step
  logic       step_seed;
  logic       step_pair;
  logic       marks_left;
  logic [4:0] seeds_after;
  logic [4:0] pairs_after;
  logic       seed_cap_reached;
  logic       pair_cap_reached;
  logic       budget_spent;
  logic       queue_drained;
  logic       stop;
  logic       finish;
  logic       truncated;

  assign step_seed = running & ~pairing;
  assign step_pair = running & pairing;
  assign seed_pop[0] = step_seed & ~bank;
  assign seed_pop[1] = step_seed & bank;

  assign marks_left = step_seed ? |match : |remaining;
  assign seeds_after = seeds_taken + 5'(step_seed);
  assign pairs_after = pairs_taken + 5'(step_pair);
  assign seed_cap_reached = (seeds_after == context_seed_cap);
  assign pair_cap_reached = (pairs_after == context_pair_cap);
  assign budget_spent = (cycles_left == 5'd1);
  assign queue_drained = seed_empty_next[bank];

  // end tests of the loop, in the order of the specification
  assign stop = marks_left ? (pair_cap_reached | budget_spent) : (queue_drained | seed_cap_reached | budget_spent);
  assign finish = running & stop;
  assign truncated = marks_left | ~queue_drained;

  // Budget of a search that would start at the next edge, B = min(MB, C + 63 - S), registered per bank one cycle
  // ahead to keep the counter arithmetic out of the claim path. A bank's tag is written six edges before its search
  // can start at the earliest, so the registered figure is always up to date.
  logic [1:0]                  bank_late;
  logic [1:0][4:0]             bank_budget;
  logic [1:0][STAMP_BITS-1:0]  room_ahead;
  logic [1:0][4:0]             mode_budget;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      room_ahead[b] = bank_tag[b][TAG_STAMP_LSB +: STAMP_BITS] + STAMP_BITS'(DEADLINE_OFFSET - 2) - now;
      mode_budget[b] = bank_tag[b][TAG_SLOW] ? MODE_BUDGET_SLOW : MODE_BUDGET_FAST;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      bank_late <= '0;
      bank_budget <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        bank_late[b] <= room_ahead[b][STAMP_BITS-1] | (room_ahead[b] == '0);
        bank_budget[b] <= (room_ahead[b] < STAMP_BITS'(mode_budget[b])) ? room_ahead[b][4:0] : mode_budget[b];
      end
    end
  end

  // next event: the other bank, as soon as it is complete and this search has ended
  logic                next_bank;
  logic [TAG_BITS-1:0] next_tag;
  logic                ready;
  logic                start;
  logic [4:0]          first_budget;
  logic                first_empty;
  logic                first_stop;

  assign next_bank = ~bank;
  assign next_tag = bank_tag[next_bank];
  assign ready = pending[next_bank] | (load_done & (fill_bank == next_bank));
  assign start = ready & (~running | stop);
  assign first_budget = bank_budget[next_bank];
  assign first_empty = seed_empty_next[next_bank];
  assign first_stop = first_empty | (next_tag[TAG_SEED_CAP_LSB +: 5] == 5'd0) | bank_late[next_bank];

  // next state of the context and of the banks
  logic       running_next;
  logic       bank_next;
  logic [4:0] cycles_left_next;
  logic [1:0] started_next;
  logic [1:0] ended_next;
  logic [1:0] near_end;

  assign running_next = start ? ~first_stop : (running & ~stop);
  assign bank_next = start ? next_bank : bank;
  assign cycles_left_next = start ? first_budget : cycles_left - 5'(running);

  // A bank may take its next event while its old one is still searched. When the old one then ends, the bank stays
  // unclaimable all the same, because the new event has not started, and its start sets both flags afresh.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      if (load_start && (load_bank == 1'(b))) begin
        started_next[b] = 1'b0;
        ended_next[b] = 1'b0;
      end else if (start && (next_bank == 1'(b))) begin
        started_next[b] = 1'b1;
        ended_next[b] = first_stop;
      end else if (finish && (bank == 1'(b))) begin
        started_next[b] = started[b];
        ended_next[b] = 1'b1;
      end else begin
        started_next[b] = started[b];
        ended_next[b] = ended[b];
      end
      near_end[b] = running_next & (bank_next == 1'(b)) & (cycles_left_next <= CLAIM_LEAD);
    end
  end

  // rule 3 of the readout grant for the coming edge
  assign bank_claim_ok = started_next & (ended_next | near_end);

  always_ff @(posedge clk) begin
    if (reset) begin
      running <= 1'b0;
      pairing <= 1'b0;
      bank <= 1'b1;
      marks <= '0;
      seed <= '0;
      seeds_taken <= '0;
      pairs_taken <= '0;
      cycles_left <= '0;
      context_event <= '0;
      context_seed_cap <= '0;
      context_pair_cap <= '0;
      context_stamp <= '0;
      context_overrun <= 1'b0;
      context_timeout <= 1'b0;
      context_overflow <= 1'b0;
      context_protocol <= 1'b0;
      context_truncated <= 1'b0;
      deferred_end <= 1'b0;
      pending <= '0;
      started <= 2'b11;
      ended <= 2'b11;
    end else begin
      running <= running_next;
      bank <= bank_next;
      cycles_left <= cycles_left_next;
      started <= started_next;
      ended <= ended_next;

      // an event that ends at its start sends its end marker one cycle later, behind the previous event's
      deferred_end <= start & first_stop;

      if (start) begin
        pairing <= 1'b0;
        seeds_taken <= '0;
        pairs_taken <= '0;
        context_event <= next_tag[TAG_EVENT_LSB +: 8];
        context_seed_cap <= next_tag[TAG_SEED_CAP_LSB +: 5];
        context_pair_cap <= next_tag[TAG_PAIR_CAP_LSB +: 5];
        context_stamp <= next_tag[TAG_STAMP_LSB +: STAMP_BITS];
        context_overrun <= next_tag[TAG_OVERRUN];
        context_timeout <= next_tag[TAG_TIMEOUT];
        context_overflow <= bank_overflow[next_bank];
        context_protocol <= next_tag[TAG_PROTOCOL];
        context_truncated <= ~first_empty;
      end else begin
        pairing <= marks_left;
        seeds_taken <= seeds_after;
        pairs_taken <= pairs_after;
      end

      if (step_seed) begin
        marks <= match;
        seed <= seed_head[bank];
      end else if (step_pair) begin
        marks <= remaining;
      end

      for (int b = 0; b < 2; b++) begin
        if (start && (next_bank == 1'(b))) begin
          pending[b] <= 1'b0;
        end else if (load_done && (fill_bank == 1'(b))) begin
          pending[b] <= 1'b1;
        end
      end
    end
  end

  // issue stage of the pair pipeline; the end marker carries event flags 7, 5, 4, 3 and 2
  always_ff @(posedge clk) begin
    if (reset) begin
      issue_pair <= 1'b0;
      issue_bank <= 1'b0;
      issue_event <= '0;
      issue_seed <= '0;
      issue_hit <= '0;
      issue_end <= 1'b0;
      issue_stamp <= '0;
      issue_flags <= '0;
    end else begin
      issue_pair <= step_pair;
      issue_bank <= bank;
      issue_event <= context_event;
      issue_seed <= seed;
      issue_hit <= selected_hit;
      issue_end <= finish | deferred_end;
      issue_stamp <= context_stamp;
      issue_flags <= {context_protocol, finish ? truncated : context_truncated, context_overflow, context_timeout,
                      context_overrun};
    end
  end

endmodule
