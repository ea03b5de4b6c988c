// Event builder of one plane
//
// The builder registers each stream word at its port and decodes it in the next cycle against the packet rules,
// using the state of the word's slot that close control returns in the same cycle. Accepted hits go to port A of the
// plane's event buffer at {slot, hit count}, and the hit count of every slot is kept here for the readout. Packet
// openings, trailers and switch window marks reach the slot table two edges after the word, and the word's error
// flags leave close control one edge later. The hit counts sit behind one clock gate for every four slots, which
// opens on reset, on a free of one of its slots or on a buffer write into one of them.
module tsf_event_builder
  import tsf_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  // stream
  input  logic hit_valid,
  input  logic [31:0] hit_data,

  // settings
  input  logic [2:0] slice_index,
  input  logic switch_window,

  // slot table lookup
  output logic [4:0] lookup_slot,
  input  logic lookup_free,
  input  logic lookup_joinable,
  input  logic lookup_active,
  input  logic lookup_late,
  input  logic lookup_done,

  // to close control
  output logic open_valid,
  output logic [4:0] open_slot,
  output logic [2:0] open_event,
  output logic trailer_valid,
  output logic [4:0] trailer_slot,
  output logic mark_valid,
  output logic [4:0] mark_slot,
  output logic packet_taking,
  output logic [4:0] packet_slot,
  output logic [7:0] word_flags,
  input  logic closed_valid,
  input  logic [4:0] closed_slot,
  input  logic [SLOTS-1:0] freed_slots,

  // hit count of the slot at the head of the close queue
  input  logic [4:0] read_slot,
  output logic [4:0] read_count,

  // event buffer port A
  output logic write_enable,
  output logic [8:0] write_address,
  output logic [19:0] write_data
);

  logic word_valid;
  logic [31:4] word;

  logic is_header;
  logic is_hit;
  logic is_trailer;
  logic is_reserved;
  logic [7:0] word_event;
  logic [5:0] hit_tag;

  logic packet_open;
  logic packet_dropping;
  logic packet_in_window;
  logic packet_cut;
  logic [7:0] packet_event;
  logic [4:0] packet_count;
  logic [4:0] slot_count [SLOTS];
  logic [4:0] written_slot;
  logic [4:0] written_count;

  logic index_mismatch;
  logic slot_busy;
  logic late_packet;
  logic second_packet;
  logic packet_live;

  logic header_accept;
  logic header_reject;
  logic hit_store;
  logic trailer_accept;
  logic trailer_end;
  logic [7:0] decode_flags;
  logic [7:0] flags_stage;

  // port register
  always_ff @(posedge clk) begin
    if (reset) begin
      word_valid <= 1'b0;
      word <= '0;
    end else begin
      word_valid <= hit_valid;
      word <= hit_data[31:4];
    end
  end

  // word fields
  assign is_header = word_valid && word[31:30] == WORD_HEADER;
  assign is_hit = word_valid && word[31:30] == WORD_HIT;
  assign is_trailer = word_valid && word[31:30] == WORD_TRAILER;
  assign is_reserved = word_valid && word[31:30] == WORD_RESERVED;
  assign word_event = word[29:22];
  assign hit_tag = word[29:24];

  assign packet_slot = packet_event[7:3];
  assign packet_taking = packet_open && !packet_dropping;

  // The close of the packet's event shows here one edge before the packet state follows it
  assign packet_cut = packet_dropping || (closed_valid && closed_slot == packet_slot) || freed_slots[packet_slot];

  // A header asks for its own slot, every other word for the slot of the open packet.
  assign lookup_slot = word[31:30] == WORD_HEADER ? word_event[7:3] : packet_slot;

  // Header rules. Close control compares the slot's events with the slice index, which a header that passes
  // rule 1 carries.
  assign index_mismatch = word_event[2:0] != slice_index;
  assign slot_busy = !lookup_free && !lookup_joinable;
  assign late_packet = lookup_late;

  // Our own trailer of the previous edge is not in the slot table yet.
  assign second_packet = lookup_done || (trailer_valid && trailer_slot == word_event[7:3]);

  // A packet is dropped once its event has closed or been discarded, which the slot shows at once and the packet
  // state one edge later. The slot still reads free in the cycle after the header that opened it.
  assign packet_live = !packet_dropping && (lookup_active || (lookup_free && open_valid));

  // decode
  always_comb begin
    header_accept = 1'b0;
    header_reject = 1'b0;
    hit_store = 1'b0;
    trailer_accept = 1'b0;
    trailer_end = 1'b0;
    decode_flags = '0;

    // A rejected header drops its whole packet, so its hits and trailer are taken without flags. Inside an
    // accepted packet a header is an error and the packet goes on. A packet that was open in a mode switch
    // window may have lost its trailer in the clock stop, so there a header of another event ends it, as it
    // ends a dropped packet, and is checked as a new header: the plane's next packet is not swallowed.
    if (is_header) begin
      if (packet_open && !packet_cut && (!packet_in_window || word_event == packet_event)) begin
        decode_flags[FLAG_PROTOCOL] = 1'b1;
      end else if (index_mismatch) begin
        decode_flags[FLAG_PROTOCOL] = 1'b1;
        header_reject = 1'b1;
      end else if (slot_busy || late_packet) begin
        decode_flags[FLAG_OVERRUN] = 1'b1;
        header_reject = 1'b1;
      end else if (second_packet) begin
        decode_flags[FLAG_PROTOCOL] = 1'b1;
        header_reject = 1'b1;
      end else begin
        header_accept = 1'b1;
      end
    end

    if (is_hit) begin
      if (!packet_open) begin
        decode_flags[FLAG_PROTOCOL] = 1'b1;
      end else if (packet_live) begin
        if (hit_tag != packet_event[5:0]) begin
          decode_flags[FLAG_TIME_TAG] = 1'b1;
        end else if (packet_count >= 5'(HITS_PER_SLOT)) begin
          decode_flags[FLAG_HIT_OVERFLOW] = 1'b1;
        end else begin
          hit_store = 1'b1;
        end
      end
    end

    if (is_trailer) begin
      if (!packet_open) begin
        decode_flags[FLAG_PROTOCOL] = 1'b1;
      end else begin
        trailer_end = 1'b1;
        if (packet_live) begin
          trailer_accept = 1'b1;
          decode_flags[FLAG_PROTOCOL] = word_event != packet_event;
        end
      end
    end

    if (is_reserved) begin
      decode_flags[FLAG_PROTOCOL] = 1'b1;
    end
  end

  // packet state: idle, taking or dropping
  always_ff @(posedge clk) begin
    if (reset) begin
      packet_open <= 1'b0;
      packet_dropping <= 1'b0;
      packet_in_window <= 1'b0;
      packet_event <= '0;
      packet_count <= '0;
    end else if (header_accept || header_reject) begin
      packet_open <= 1'b1;
      packet_dropping <= header_reject;
      packet_in_window <= switch_window;
      packet_event <= word_event;
      packet_count <= '0;
    end else begin
      if (switch_window && packet_open) begin
        packet_in_window <= 1'b1;
      end
      if (trailer_end) begin
        packet_open <= 1'b0;
      end
      if ((closed_valid && closed_slot == packet_slot) || freed_slots[packet_slot]) begin
        packet_dropping <= 1'b1;
      end
      if (hit_store) begin
        packet_count <= packet_count + 5'd1;
      end
    end
  end

  // Only a header that found the slot free opens it. A header that joined the event just before a queue overflow
  // discarded it must not open the freed slot again.
  always_ff @(posedge clk) begin
    if (reset) begin
      open_valid <= 1'b0;
      open_slot <= '0;
      open_event <= '0;
      trailer_valid <= 1'b0;
      trailer_slot <= '0;
      mark_valid <= 1'b0;
      mark_slot <= '0;
    end else begin
      open_valid <= header_accept && lookup_free;
      open_slot <= word_event[7:3];
      open_event <= word_event[2:0];
      trailer_valid <= trailer_accept;
      trailer_slot <= packet_slot;
      mark_valid <= switch_window && (packet_taking || header_accept);
      mark_slot <= header_accept ? word_event[7:3] : packet_slot;
    end
  end

  // word flags, high at W + 3 after the register in close control
  always_ff @(posedge clk) begin
    if (reset) begin
      flags_stage <= '0;
      word_flags <= '0;
    end else begin
      flags_stage <= decode_flags;
      word_flags <= flags_stage;
    end
  end

  // Buffer write. Address and data follow every hit word, so that only the enable waits for the decode.
  always_ff @(posedge clk) begin
    if (reset) begin
      write_enable <= 1'b0;
      write_address <= '0;
      write_data <= '0;
    end else begin
      write_enable <= hit_store;
      if (is_hit) begin
        write_address <= {packet_slot, packet_count[3:0]};
        write_data <= word[23:4];
      end
    end
  end

  // Hit counts per slot, taken from the write one edge later and cleared when close control frees the slot. The
  // readout's count bypasses a write still on its way.
  assign written_slot = write_address[8:4];
  assign written_count = {1'b0, write_address[3:0]} + 5'd1;

  localparam int GROUP_BITS = 2;
  localparam int GROUP_SLOTS = 2 ** GROUP_BITS;

  // Each group keeps its counts in an array of its own, so that no variable is driven from blocks on different
  // clocks.
  for (genvar group = 0; group < SLOTS / GROUP_SLOTS; group++) begin : g_count_group
    localparam int FIRST = group * GROUP_SLOTS;

    logic [4:0] count [GROUP_SLOTS];
    logic gate_enable;
    logic gated_clk;

    assign gate_enable = reset | (|freed_slots[FIRST +: GROUP_SLOTS]) |
                         (write_enable && written_slot[4:GROUP_BITS] == (5 - GROUP_BITS)'(group));

    tsf_clock_gate u_gate (
      .clk         (clk),
      .enable      (gate_enable),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (reset) begin
        for (int slot = 0; slot < GROUP_SLOTS; slot++) begin
          count[slot] <= '0;
        end
      end else begin
        for (int slot = 0; slot < GROUP_SLOTS; slot++) begin
          if (freed_slots[FIRST + slot]) begin
            count[slot] <= '0;
          end else if (write_enable && written_slot == 5'(FIRST + slot)) begin
            count[slot] <= written_count;
          end
        end
      end
    end

    for (genvar slot = 0; slot < GROUP_SLOTS; slot++) begin : g_slot
      assign slot_count[FIRST + slot] = count[slot];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_count <= '0;
    end else if (write_enable && written_slot == read_slot) begin
      read_count <= written_count;
    end else begin
      read_count <= slot_count[read_slot];
    end
  end

endmodule
