// Readout of closed events
//
// The readout grants the event at the head of the close queue once the previous event has issued all its addresses
// and the search engine lets it claim the next bank. From the edge after the grant it sends address k of the slot to
// port B of all six buffers, one hit per cycle for the largest count of the six planes, enabling each buffer while
// its plane has hit k. Each plane's valid and last bits travel alongside until the data reach the readout register
// at the clusterer inputs.
module tsf_readout
  import tsf_pkg::*;
(
  input  logic clk,
  input  logic reset,

  // close queue
  input  logic head_ready,
  input  logic [4:0] head_slot,
  output logic grant,
  output logic release_valid,
  output logic [4:0] release_slot,

  // hit counts of the head event, registered in the builders
  input  logic [PLANES-1:0][4:0] plane_count,

  // search engine
  input  logic [1:0] bank_claim_ok,
  output logic load_start,
  output logic load_bank,
  output logic load_done,

  // event buffers
  output logic [PLANES-1:0] read_enable,
  output logic [8:0] read_address,
  input  logic [PLANES-1:0][19:0] read_data,

  // clusterers
  output logic [PLANES-1:0] hit_valid,
  output logic [PLANES-1:0] hit_last,
  output logic [PLANES-1:0][19:0] hit_data
);

  logic granted;
  logic [4:0] granted_slot;
  logic bank;

  logic reading;
  logic [PLANES-1:0][4:0] event_count;
  logic [PLANES-1:0] hit_after;
  logic [PLANES-1:0] hit_two_after;
  logic [PLANES-1:0] valid_sampled;
  logic [PLANES-1:0] last_sampled;
  logic [PLANES-1:0] valid_captured;
  logic [PLANES-1:0] last_captured;
  logic [5:0] done_delay;

  logic single_read;
  logic issue_ready;
  logic reading_next;

  // R = 1 for the event granted at the last edge
  always_comb begin
    single_read = 1'b1;
    for (int plane = 0; plane < PLANES; plane++) begin
      single_read = single_read && plane_count[plane] <= 5'd1;
    end
  end

  // Grant once the previous event issues its last address at this edge or before. R is not formed as a number: a
  // plane with a hit two addresses ahead holds the next grant back.
  assign issue_ready = granted ? single_read : !reading || hit_two_after == '0;
  assign grant = head_ready && issue_ready && bank_claim_ok[bank];

  always_ff @(posedge clk) begin
    if (reset) begin
      granted <= 1'b0;
      granted_slot <= '0;
      bank <= 1'b0;
    end else begin
      granted <= grant;
      if (grant) begin
        granted_slot <= head_slot;
        bank <= !bank;
      end
    end
  end

  // addresses, with per plane flags for hits k, k + 1 and k + 2
  assign reading_next = granted || (reading && hit_after != '0);

  always_ff @(posedge clk) begin
    if (reset) begin
      reading <= 1'b0;
      read_address <= '0;
      event_count <= '0;
      read_enable <= '0;
      hit_after <= '0;
      hit_two_after <= '0;
    end else begin
      reading <= reading_next;
      if (granted) begin
        read_address <= {granted_slot, 4'd0};
        event_count <= plane_count;
        for (int plane = 0; plane < PLANES; plane++) begin
          read_enable[plane] <= plane_count[plane] > 5'd0;
          hit_after[plane] <= plane_count[plane] > 5'd1;
          hit_two_after[plane] <= plane_count[plane] > 5'd2;
        end
      end else begin
        if (reading_next) begin
          read_address[3:0] <= read_address[3:0] + 4'd1;
        end
        for (int plane = 0; plane < PLANES; plane++) begin
          read_enable[plane] <= reading_next && hit_after[plane];
          hit_after[plane] <= reading_next && hit_two_after[plane];
          hit_two_after[plane] <= reading_next && 5'(read_address[3:0]) + 5'd3 < event_count[plane];
        end
      end
    end
  end

  // the slot is freed one edge after its last address
  assign release_valid = reading && hit_after == '0;
  assign release_slot = read_address[8:4];

  // valid and last beside the data
  always_ff @(posedge clk) begin
    if (reset) begin
      valid_sampled <= '0;
      last_sampled <= '0;
      valid_captured <= '0;
      last_captured <= '0;
      hit_valid <= '0;
      hit_last <= '0;
      hit_data <= '0;
    end else begin
      valid_sampled <= read_enable;
      last_sampled <= read_enable & ~hit_after;
      valid_captured <= valid_sampled;
      last_captured <= last_sampled;
      hit_valid <= valid_captured;
      hit_last <= last_captured;
      for (int plane = 0; plane < PLANES; plane++) begin
        if (valid_captured[plane]) begin
          hit_data[plane] <= read_data[plane];
        end
      end
    end
  end

  // search engine handshake
  always_ff @(posedge clk) begin
    if (reset) begin
      load_start <= 1'b0;
      load_bank <= 1'b0;
      done_delay <= '0;
    end else begin
      load_start <= granted;
      if (granted) begin
        load_bank <= !bank;
      end
      done_delay <= {done_delay[4:0], release_valid};
    end
  end

  assign load_done = done_delay[5];

endmodule
