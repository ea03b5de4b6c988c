// Close control
//
// We keep the slot table (state, event, trailer flags, timeout deadline, last closed event, error marks), answer the
// builders' slot lookups, and run the close queue. Completions are found at T + 2 and ranked by slot, and enter the
// queue at T + 3 unless it is full as seen at T; the oldest unclosed entry closes at C + 3, once the spacing after
// the previous close has run out. The readout takes closed entries from the head of the queue, and the event's tag
// leaves one edge after its grant.
module tsf_close_control
  import tsf_pkg::*;
(
  input  logic clk,
  input  logic reset,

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
  // single bits.
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_free[slot] = slot_state[slot] == SLOT_FREE;
      slot_joinable[slot] = slot_state[slot] != SLOT_FREE && slot_event[slot] == slice_index;
      slot_active[slot] = slot_state[slot] == SLOT_OPEN || slot_state[slot] == SLOT_COMPLETE;
      slot_late[slot] = last_valid[slot] && last_event[slot] == slice_index;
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
      for (int plane = 0; plane < PLANES; plane++) begin
        // Headers that open a slot at one edge passed rule 1 against the same index, so their bits agree.
        if (open_valid[plane] && open_slot[plane] == 5'(slot)) begin
          opening[slot] = 1'b1;
          opening_event[slot] = opening_event[slot] | open_event[plane];
        end
        if (mark_valid[plane] && mark_slot[plane] == 5'(slot)) begin
          mark_hit[slot] = 1'b1;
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

  // Deadline compare one cycle ahead. A slot opening now has no deadline stored yet, which only matters for a
  // timeout of one cycle.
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
      trailer_complete <= '0;
      timeout_complete <= '0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        group_rank[slot] <= '0;
      end
      for (int group = 0; group < GROUPS; group++) begin
        group_total[group] <= '0;
      end
    end else begin
      trailer_complete <= trailer_complete_next;
      timeout_complete <= timeout_complete_next;
      for (int slot = 0; slot < SLOTS; slot++) begin
        group_rank[slot] <= group_rank_next[slot];
      end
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
      for (int index = 0; index < CLOSE_QUEUE_DEPTH; index++) begin
        entry_slot[index] <= '0;
        entry_caps[index] <= '0;
        entry_stamp[index] <= '0;
      end
      entry_timeout <= '0;
      entry_slow <= '0;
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

      for (int index = 0; index < CLOSE_QUEUE_DEPTH; index++) begin
        if (4'(position_rank[index]) < accepted_count) begin
          entry_slot[index] <= push_slot[position_rank[index]];
          entry_timeout[index] <= push_timeout[position_rank[index]];
        end
      end

      // Tag fields at the close, registered at C + 3. The mode is the one in use at edge C.
      mode_history <= {mode_history[0], mode_slow};
      if (close_fire) begin
        entry_slow[close_index] <= mode_history[1];
        entry_caps[close_index] <= mode_history[1] ? caps_slow : caps_fast;
        entry_stamp[close_index] <= now - STAMP_BITS'(2);
        spacing <= mode_history[1] ? 5'(SPACING_SLOW - 1) : 5'(SPACING_FAST - 1);
      end else if (spacing != 5'd0) begin
        spacing <= spacing - 5'd1;
      end
    end
  end

  assign head_ready = closed_count != '0;
  assign head_slot = entry_slot[head];

  // slot table
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        slot_state[slot] <= SLOT_FREE;
        slot_event[slot] <= '0;
        slot_done[slot] <= '0;
        slot_deadline[slot] <= '0;
        last_event[slot] <= '0;
      end
      last_valid <= '0;
      slot_overrun <= '0;
      slot_mark <= '0;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (freeing[slot]) begin
          slot_state[slot] <= SLOT_FREE;
          slot_done[slot] <= '0;
          slot_overrun[slot] <= 1'b0;
          slot_mark[slot] <= 1'b0;
        end else begin
          if (close_fire && close_slot == 5'(slot)) begin
            slot_state[slot] <= SLOT_CLOSED;
          end else if (accepted[slot]) begin
            slot_state[slot] <= SLOT_COMPLETE;
          end else if (slot_state[slot] == SLOT_FREE && opening[slot]) begin
            slot_state[slot] <= SLOT_OPEN;
          end
          slot_done[slot] <= done_next[slot];

          if (closed_valid && closed_slot == 5'(slot) && closed_overrun) begin
            slot_overrun[slot] <= 1'b1;
          end

          // Switch window marks count up to the edge before the close takes effect, C + 2.
          if (mark_hit[slot] && (slot_state[slot] == SLOT_OPEN || slot_state[slot] == SLOT_COMPLETE
              || (slot_state[slot] == SLOT_FREE && opening[slot])
              || (closed_valid && closed_slot == 5'(slot)))) begin
            slot_mark[slot] <= 1'b1;
          end
        end

        // A late packet is caught until the slot half a turn ahead opens. After that the same event number
        // belongs to the next turn of the event counter.
        if (discarded[slot] || (close_fire && close_slot == 5'(slot))) begin
          last_event[slot] <= slot_event[slot];
          last_valid[slot] <= 1'b1;
        end else if (slot_free[slot ^ SLOTS / 2] && opening[slot ^ SLOTS / 2]) begin
          last_valid[slot] <= 1'b0;
        end

        if (slot_state[slot] == SLOT_FREE && opening[slot]) begin
          slot_event[slot] <= opening_event[slot];
          slot_deadline[slot] <= cycle + timeout_cycles;
        end
      end
    end
  end

  // tag of the granted event
  assign popped_slot = entry_slot[popped_index];

  always_ff @(posedge clk) begin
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

  // word flags and freed slots
  always_ff @(posedge clk) begin
    if (reset) begin
      word_flags <= '0;
      freed_slots <= '0;
    end else begin
      word_flags <= builder_flags[0] | builder_flags[1] | builder_flags[2] | builder_flags[3]
          | builder_flags[4] | builder_flags[5] | (8'(|discarded) << FLAG_QUEUE_OVERFLOW);
      freed_slots <= freeing;
    end
  end

endmodule
