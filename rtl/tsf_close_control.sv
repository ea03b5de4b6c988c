// Close control
//
// We keep the slot table (state, event, trailer flags, timeout deadline, last closed event, error marks), answer the
// builders' slot lookups, and run the close queue. Completions are found at T + 2 and ranked by slot, and enter the
// queue at T + 3 unless it is full as seen at T; the oldest unclosed entry closes at C + 3, once the spacing after
// the previous close has run out, and the event's tag leaves one edge after its grant. Each slot's registers sit behind
// a clock gate of their own, which opens for an open, trailer, mark, deadline, completion, close, overrun or release of
// that slot and for a possible completion below it in its group. The gate of each queue entry opens when the entry is
// pushed or closed, the tag's gate opens on a grant, and every gate opens during reset.
module tsf_close_control
  import tsf_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  // settings
  input  logic [2:0] slice_index,
  input  logic [11:0] timeout,
  input  logic [9:0] caps_fast,
  input  logic [9:0] caps_slow,
  input  logic mode_slow,

  // cycle counter
  output logic [STAMP_BITS-1:0] now,

  // slot lookups, one per plane
  input  logic [PLANES-1:0][4:0] lookup_slot,
  output logic [PLANES-1:0] lookup_free,
  output logic [PLANES-1:0] lookup_joinable,
  output logic [PLANES-1:0] lookup_active,
  output logic [PLANES-1:0] lookup_late,
  output logic [PLANES-1:0] lookup_done,

  // builder requests
  input  logic [PLANES-1:0] open_valid,
  input  logic [PLANES-1:0][4:0] open_slot,
  input  logic [PLANES-1:0][2:0] open_event,
  input  logic [PLANES-1:0] trailer_valid,
  input  logic [PLANES-1:0][4:0] trailer_slot,
  input  logic [PLANES-1:0] mark_valid,
  input  logic [PLANES-1:0][4:0] mark_slot,
  input  logic [PLANES-1:0] packet_taking,
  input  logic [PLANES-1:0][4:0] packet_slot,
  input  logic [PLANES-1:0][7:0] builder_flags,
  output logic closed_valid,
  output logic [4:0] closed_slot,
  output logic [SLOTS-1:0] freed_slots,

  // readout
  output logic head_ready,
  output logic [4:0] head_slot,
  input  logic grant,
  input  logic release_valid,
  input  logic [4:0] release_slot,
  output logic [TAG_BITS-1:0] load_tag,

  output logic [7:0] word_flags
);

  localparam int QUEUE_INDEX_BITS = $clog2(CLOSE_QUEUE_DEPTH);
  localparam int GROUPS = SLOTS / 8;

  typedef enum logic [1:0] {
    SLOT_FREE,
    SLOT_OPEN,
    SLOT_COMPLETE,
    SLOT_CLOSED
  } slot_state_t;

  // slot table
  slot_state_t slot_state [SLOTS];
  logic [2:0] slot_event [SLOTS];
  logic [PLANES-1:0] slot_done [SLOTS];
  logic [11:0] slot_deadline [SLOTS];
  logic [SLOTS-1:0] deadline_reached;
  logic [2:0] last_event [SLOTS];
  logic [SLOTS-1:0] last_valid;
  logic [SLOTS-1:0] slot_overrun;
  logic [SLOTS-1:0] slot_mark;

  // completion pulses and their order, registered at T + 2
  logic [SLOTS-1:0] trailer_complete;
  logic [SLOTS-1:0] timeout_complete;
  logic [2:0] group_rank [SLOTS];
  logic [3:0] group_total [GROUPS];

  // close queue
  logic [4:0] entry_slot [CLOSE_QUEUE_DEPTH];
  logic [CLOSE_QUEUE_DEPTH-1:0] entry_timeout;
  logic [CLOSE_QUEUE_DEPTH-1:0] entry_slow;
  logic [9:0] entry_caps [CLOSE_QUEUE_DEPTH];
  logic [STAMP_BITS-1:0] entry_stamp [CLOSE_QUEUE_DEPTH];
  logic [QUEUE_INDEX_BITS-1:0] head;
  logic [QUEUE_INDEX_BITS:0] occupancy;
  logic [QUEUE_INDEX_BITS:0] closed_count;
  logic [1:0] grant_history;
  logic [3:0] queue_space;
  logic [4:0] spacing;

  logic [11:0] cycle;
  logic [1:0] mode_history;
  logic popped_valid;
  logic [QUEUE_INDEX_BITS-1:0] popped_index;

  logic [11:0] timeout_cycles;
  logic [11:0] cycle_next;
  logic [SLOTS-1:0] opening;
  logic [2:0] opening_event [SLOTS];
  logic [PLANES-1:0] done_next [SLOTS];
  logic [SLOTS-1:0] slot_free;
  logic [SLOTS-1:0] slot_joinable;
  logic [SLOTS-1:0] slot_active;
  logic [SLOTS-1:0] slot_late;
  logic [SLOTS-1:0] mark_hit;
  logic [SLOTS-1:0] trailer_hit;
  logic [SLOTS-1:0] completion_below;
  logic closed_overrun;
  logic [SLOTS-1:0] trailer_complete_next;
  logic [SLOTS-1:0] timeout_complete_next;
  logic [SLOTS-1:0] completing_next;
  logic [2:0] group_rank_next [SLOTS];
  logic [3:0] group_total_next [GROUPS];
  logic [5:0] group_offset [GROUPS];
  logic [5:0] completion_total;
  logic [3:0] group_room [GROUPS];
  logic [CLOSE_QUEUE_DEPTH-1:0] rank_present [GROUPS];
  logic [2:0] rank_member [GROUPS][CLOSE_QUEUE_DEPTH];
  logic [SLOTS-1:0] completing;
  logic [SLOTS-1:0] accepted;
  logic [SLOTS-1:0] discarded;
  logic [SLOTS-1:0] freeing;
  logic [SLOTS-1:0] slot_closing;
  logic [3:0] accepted_count;
  logic [4:0] push_slot [CLOSE_QUEUE_DEPTH];
  logic [CLOSE_QUEUE_DEPTH-1:0] push_timeout;
  logic [QUEUE_INDEX_BITS-1:0] tail;
  logic [QUEUE_INDEX_BITS-1:0] position_rank [CLOSE_QUEUE_DEPTH];
  logic [QUEUE_INDEX_BITS-1:0] close_index;
  logic unclosed_waiting;
  logic close_fire;
  logic [4:0] close_slot;
  logic [4:0] popped_slot;
  logic tag_enable;
  logic tag_clk;

  // Thermometer code (bit i set when a count exceeds i) to binary
  function automatic logic [3:0] thermometer_value(input logic [7:0] level);
    logic [3:0] value;
    value = level[7] ? 4'd8 : 4'd0;
    for (int count = 0; count < 8; count++) begin
      if ((count == 0 || level[count - 1]) && !level[count]) begin
        value = value | 4'(count);
      end
    end
    return value;
  endfunction

  // cycle counter
  always_ff @(posedge clk) begin
    if (reset) begin
      cycle <= '0;
    end else begin
      cycle <= cycle_next;
    end
  end

  assign cycle_next = cycle + 12'd1;
  assign now = cycle[STAMP_BITS-1:0];
  assign timeout_cycles = timeout == 12'd0 ? 12'd1 : timeout;

  // Lookups. Event numbers are compared with the slice index ahead of the selection, so that each plane selects
  // single bits. A closed slot of this event refuses a late packet by its state, because the partner's opening may
  // have cleared the last-closed mark, or the close may have set none, before the readout frees the slot.
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_free[slot] = slot_state[slot] == SLOT_FREE;
      slot_joinable[slot] = slot_state[slot] != SLOT_FREE && slot_event[slot] == slice_index;
      slot_active[slot] = slot_state[slot] == SLOT_OPEN || slot_state[slot] == SLOT_COMPLETE;
      slot_late[slot] = (slot_state[slot] == SLOT_CLOSED && slot_event[slot] == slice_index)
          || (last_valid[slot] && last_event[slot] == slice_index);
    end
    for (int plane = 0; plane < PLANES; plane++) begin
      lookup_free[plane] = slot_free[lookup_slot[plane]];
      lookup_joinable[plane] = slot_joinable[lookup_slot[plane]];
      lookup_active[plane] = slot_active[lookup_slot[plane]];
      lookup_late[plane] = slot_late[lookup_slot[plane]];
      lookup_done[plane] = slot_done[lookup_slot[plane]][plane];
    end
  end

  // builder requests per slot
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      opening[slot] = 1'b0;
      opening_event[slot] = '0;
      mark_hit[slot] = 1'b0;
      trailer_hit[slot] = 1'b0;
      for (int plane = 0; plane < PLANES; plane++) begin
        // Headers that open a slot at one edge passed rule 1 against the same index, so their bits agree.
        if (open_valid[plane] && open_slot[plane] == 5'(slot)) begin
          opening[slot] = 1'b1;
          opening_event[slot] = opening_event[slot] | open_event[plane];
        end
        if (mark_valid[plane] && mark_slot[plane] == 5'(slot)) begin
          mark_hit[slot] = 1'b1;
        end
        if (trailer_valid[plane] && trailer_slot[plane] == 5'(slot)) begin
          trailer_hit[slot] = 1'b1;
        end
        done_next[slot][plane] = slot_done[slot][plane]
            || (trailer_valid[plane] && trailer_slot[plane] == 5'(slot) && slot_state[slot] != SLOT_FREE);
      end
    end
  end

  // a packet still open when the close took effect
  always_comb begin
    closed_overrun = 1'b0;
    for (int plane = 0; plane < PLANES; plane++) begin
      closed_overrun = closed_overrun || (packet_taking[plane] && packet_slot[plane] == closed_slot);
    end
  end

  // completion at T + 2: the last trailer or the deadline, once per event
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      trailer_complete_next[slot] = slot_state[slot] == SLOT_OPEN && !completing[slot]
          && &done_next[slot] && !(&slot_done[slot]);
      timeout_complete_next[slot] = slot_state[slot] == SLOT_OPEN && !completing[slot] && deadline_reached[slot];
    end
  end

  assign completing_next = trailer_complete_next | timeout_complete_next;

  // Rank of each completing slot within its group of eight, counted in thermometer code so that each member adds
  // one gate level. The groups' offsets are added in the next cycle.
  always_comb begin
    logic [7:0] running;
    for (int group = 0; group < GROUPS; group++) begin
      running = '0;
      for (int member = 0; member < 8; member++) begin
        group_rank_next[group * 8 + member] = 3'(thermometer_value(running));
        running = running | ({running[6:0], 1'b1} & {8{completing_next[group * 8 + member]}});
      end
      group_total_next[group] = thermometer_value(running);
    end
  end

  // A rank can only change when it is not zero or when a slot below it in the group may complete. A slot completes
  // only at a trailer or at its deadline, which is what the slot gates look at instead of the deeper completion logic.
  always_comb begin
    logic below;
    for (int group = 0; group < GROUPS; group++) begin
      below = 1'b0;
      for (int member = 0; member < 8; member++) begin
        completion_below[group * 8 + member] = below;
        below = below | trailer_hit[group * 8 + member] | deadline_reached[group * 8 + member];
      end
    end
  end

  // Deadline compare one cycle ahead. A slot opening now has no deadline stored yet, which only matters for a
  // timeout of one cycle. These bits stay on the free clock, because they follow the cycle counter at every edge.
  always_ff @(posedge clk) begin
    if (reset) begin
      deadline_reached <= '0;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (slot_state[slot] == SLOT_FREE) begin
          deadline_reached[slot] <= opening[slot] && timeout_cycles == 12'd1;
        end else begin
          deadline_reached[slot] <= cycle_next == slot_deadline[slot];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int group = 0; group < GROUPS; group++) begin
        group_total[group] <= '0;
      end
    end else begin
      for (int group = 0; group < GROUPS; group++) begin
        group_total[group] <= group_total_next[group];
      end
    end
  end

  assign completing = trailer_complete | timeout_complete;

  // per group: its offset, the queue room left for it, and which member holds each push rank
  always_comb begin
    group_offset[0] = '0;
    for (int group = 1; group < GROUPS; group++) begin
      group_offset[group] = group_offset[group - 1] + 6'(group_total[group - 1]);
    end
    completion_total = group_offset[GROUPS - 1] + 6'(group_total[GROUPS - 1]);
    for (int group = 0; group < GROUPS; group++) begin
      group_room[group] = group_offset[group] >= 6'(queue_space) ? 4'd0 : queue_space - 4'(group_offset[group]);
      for (int rank = 0; rank < CLOSE_QUEUE_DEPTH; rank++) begin
        rank_present[group][rank] = 6'(rank) >= group_offset[group] && 6'(rank) < group_offset[group] + 6'd8;
        rank_member[group][rank] = 3'(6'(rank) - group_offset[group]);
      end
    end
  end

  assign accepted_count = completion_total > 6'(queue_space) ? queue_space : 4'(completion_total);

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      accepted[slot] = completing[slot] && 4'(group_rank[slot]) < group_room[slot / 8];
      discarded[slot] = completing[slot] && !accepted[slot];
      freeing[slot] = discarded[slot] || (release_valid && release_slot == 5'(slot));
      slot_closing[slot] = close_fire && close_slot == 5'(slot);
    end
  end

  // entries to push, in slot order
  always_comb begin
    for (int rank = 0; rank < CLOSE_QUEUE_DEPTH; rank++) begin
      push_slot[rank] = '0;
      push_timeout[rank] = 1'b0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (completing[slot] && rank_present[slot / 8][rank] && group_rank[slot] == rank_member[slot / 8][rank]) begin
          push_slot[rank] = push_slot[rank] | 5'(slot);
          push_timeout[rank] = push_timeout[rank] | (timeout_complete[slot] && !trailer_complete[slot]);
        end
      end
    end
  end

  // close: the oldest unclosed entry, or the first one pushed at this edge
  assign tail = head + occupancy[QUEUE_INDEX_BITS-1:0];

  always_comb begin
    for (int index = 0; index < CLOSE_QUEUE_DEPTH; index++) begin
      position_rank[index] = QUEUE_INDEX_BITS'(index) - tail;
    end
  end

  assign close_index = head + closed_count[QUEUE_INDEX_BITS-1:0];
  assign unclosed_waiting = closed_count != occupancy;
  assign close_fire = (unclosed_waiting || accepted_count != 4'd0) && spacing == 5'd0;
  assign close_slot = unclosed_waiting ? entry_slot[close_index] : push_slot[0];

  // queue
  always_ff @(posedge clk) begin
    if (reset) begin
      head <= '0;
      occupancy <= '0;
      closed_count <= '0;
      grant_history <= '0;
      mode_history <= '0;
      queue_space <= 4'(CLOSE_QUEUE_DEPTH);
      spacing <= '0;
      closed_valid <= 1'b0;
      closed_slot <= '0;
      popped_valid <= 1'b0;
      popped_index <= '0;
    end else begin
      head <= head + QUEUE_INDEX_BITS'(grant);
      occupancy <= occupancy + (QUEUE_INDEX_BITS + 1)'(accepted_count) - (QUEUE_INDEX_BITS + 1)'(grant);
      closed_count <= closed_count + (QUEUE_INDEX_BITS + 1)'(close_fire) - (QUEUE_INDEX_BITS + 1)'(grant);
      // Queue space is judged as at the port edge T, so entries granted at T + 1 and T + 2 still count until
      // they leave the grant history.
      grant_history <= {grant_history[0], grant};
      queue_space <= queue_space - accepted_count + 4'(grant_history[1]);
      popped_valid <= grant;
      popped_index <= head;
      closed_valid <= close_fire;
      closed_slot <= close_slot;
      mode_history <= {mode_history[0], mode_slow};
      if (close_fire) begin
        spacing <= mode_history[1] ? 5'(SPACING_SLOW - 1) : 5'(SPACING_FAST - 1);
      end else if (spacing != 5'd0) begin
        spacing <= spacing - 5'd1;
      end
    end
  end

  // queue entries, one gate per entry
  for (genvar index = 0; index < CLOSE_QUEUE_DEPTH; index++) begin : g_entry
    logic pushing;
    logic closing;
    logic gate_enable;
    logic gated_clk;
    logic [4:0] slot_number;
    logic by_timeout;
    logic slow;
    logic [9:0] caps;
    logic [STAMP_BITS-1:0] stamp;

    assign pushing = 4'(position_rank[index]) < accepted_count;
    assign closing = close_fire && close_index == QUEUE_INDEX_BITS'(index);
    assign gate_enable = reset | pushing | closing;

    tsf_clock_gate u_gate (
      .clk         (clk),
      .enable      (gate_enable),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (reset) begin
        slot_number <= '0;
        by_timeout <= 1'b0;
        slow <= 1'b0;
        caps <= '0;
        stamp <= '0;
      end else begin
        if (pushing) begin
          slot_number <= push_slot[position_rank[index]];
          by_timeout <= push_timeout[position_rank[index]];
        end

        // Tag fields at the close, registered at C + 3. The mode is the one in use at edge C.
        if (closing) begin
          slow <= mode_history[1];
          caps <= mode_history[1] ? caps_slow : caps_fast;
          stamp <= now - STAMP_BITS'(2);
        end
      end
    end

    assign entry_slot[index] = slot_number;
    assign entry_timeout[index] = by_timeout;
    assign entry_slow[index] = slow;
    assign entry_caps[index] = caps;
    assign entry_stamp[index] = stamp;
  end

  assign head_ready = closed_count != '0;
  assign head_slot = entry_slot[head];

  // slot table, one gate per slot
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic releasing;
    logic closed_here;
    logic late_clear;
    logic gate_enable;
    logic gated_clk;
    slot_state_t state;
    logic [2:0] event_code;
    logic [PLANES-1:0] done;
    logic [11:0] deadline;
    logic [2:0] late_event;
    logic late_valid;
    logic partner_opened;
    logic overrun;
    logic mark;
    logic trailer_completion;
    logic timeout_completion;
    logic [2:0] rank;
    logic freed;

    assign releasing = release_valid && release_slot == 5'(slot);
    assign closed_here = closed_valid && closed_slot == 5'(slot);
    assign late_clear = slot_free[slot ^ SLOTS / 2] && opening[slot ^ SLOTS / 2];

    // A completion needs a trailer or the deadline of this slot, and its pulse clears through the completing term
    // at the next edge. A slot that a full queue frees is completing too, so the discard needs no term of its own.
    assign gate_enable = reset | opening[slot] | trailer_hit[slot] | mark_hit[slot] | deadline_reached[slot]
        | completing[slot] | slot_closing[slot] | releasing | closed_here | freed | late_clear
        | (rank != 3'd0) | completion_below[slot];

    tsf_clock_gate u_gate (
      .clk         (clk),
      .enable      (gate_enable),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    // completion pulses and rank
    always_ff @(posedge gated_clk) begin
      if (reset) begin
        trailer_completion <= 1'b0;
        timeout_completion <= 1'b0;
        rank <= '0;
      end else begin
        trailer_completion <= trailer_complete_next[slot];
        timeout_completion <= timeout_complete_next[slot];
        rank <= group_rank_next[slot];
      end
    end

    // slot state
    always_ff @(posedge gated_clk) begin
      if (reset) begin
        state <= SLOT_FREE;
        event_code <= '0;
        done <= '0;
        deadline <= '0;
        late_event <= '0;
        late_valid <= 1'b0;
        partner_opened <= 1'b0;
        overrun <= 1'b0;
        mark <= 1'b0;
      end else begin
        if (freeing[slot]) begin
          state <= SLOT_FREE;
          done <= '0;
          overrun <= 1'b0;
          mark <= 1'b0;
        end else begin
          if (slot_closing[slot]) begin
            state <= SLOT_CLOSED;
          end else if (accepted[slot]) begin
            state <= SLOT_COMPLETE;
          end else if (state == SLOT_FREE && opening[slot]) begin
            state <= SLOT_OPEN;
          end
          done <= done_next[slot];

          if (closed_here && closed_overrun) begin
            overrun <= 1'b1;
          end

          // Switch window marks count up to the edge before the close takes effect, C + 2.
          if (mark_hit[slot] && (state == SLOT_OPEN || state == SLOT_COMPLETE
              || (state == SLOT_FREE && opening[slot]) || closed_here)) begin
            mark <= 1'b1;
          end
        end

        // A late packet is caught until the slot half a turn ahead opens. After that the same event number
        // belongs to the next turn of the event counter, so a close that comes after that opening, held back
        // by the spacing or a backlog, leaves no mark: it would stay until the next turn and refuse it.
        if (discarded[slot] || slot_closing[slot]) begin
          late_event <= event_code;
          late_valid <= !partner_opened && !late_clear;
        end else if (late_clear) begin
          late_valid <= 1'b0;
        end

        if (state == SLOT_FREE && opening[slot]) begin
          partner_opened <= 1'b0;
        end else if (late_clear) begin
          partner_opened <= 1'b1;
        end

        if (state == SLOT_FREE && opening[slot]) begin
          event_code <= opening_event[slot];
          deadline <= cycle + timeout_cycles;
        end
      end
    end

    always_ff @(posedge gated_clk) begin
      if (reset) begin
        freed <= 1'b0;
      end else begin
        freed <= freeing[slot];
      end
    end

    assign slot_state[slot] = state;
    assign slot_event[slot] = event_code;
    assign slot_done[slot] = done;
    assign slot_deadline[slot] = deadline;
    assign last_event[slot] = late_event;
    assign last_valid[slot] = late_valid;
    assign slot_overrun[slot] = overrun;
    assign slot_mark[slot] = mark;
    assign trailer_complete[slot] = trailer_completion;
    assign timeout_complete[slot] = timeout_completion;
    assign group_rank[slot] = rank;
    assign freed_slots[slot] = freed;
  end

  // tag of the granted event, behind a gate that opens on the grant
  assign popped_slot = entry_slot[popped_index];
  assign tag_enable = reset | popped_valid;

  tsf_clock_gate u_tag_gate (
    .clk         (clk),
    .enable      (tag_enable),
    .test_enable (scan_en),
    .gated_clk   (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    if (reset) begin
      load_tag <= '0;
    end else if (popped_valid) begin
      load_tag[TAG_EVENT_LSB +: 8] <= {popped_slot, slot_event[popped_slot]};
      load_tag[TAG_SLOW] <= entry_slow[popped_index];
      load_tag[TAG_SEED_CAP_LSB +: 5] <= entry_caps[popped_index][4:0];
      load_tag[TAG_PAIR_CAP_LSB +: 5] <= entry_caps[popped_index][9:5];
      load_tag[TAG_STAMP_LSB +: STAMP_BITS] <= entry_stamp[popped_index];
      load_tag[TAG_OVERRUN] <= slot_overrun[popped_slot];
      load_tag[TAG_TIMEOUT] <= entry_timeout[popped_index];
      load_tag[TAG_PROTOCOL] <= slot_mark[popped_slot];
    end
  end

  // word flags
  always_ff @(posedge clk) begin
    if (reset) begin
      word_flags <= '0;
    end else begin
      word_flags <= builder_flags[0] | builder_flags[1] | builder_flags[2] | builder_flags[3]
          | builder_flags[4] | builder_flags[5] | (8'(|discarded) << FLAG_QUEUE_OVERFLOW);
    end
  end

endmodule
