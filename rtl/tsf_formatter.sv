// Segment record of each kept pair; bit 0 (last record) is set at release
module tsf_formatter
  import tsf_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  pair_keep,
  input  logic [7:0]            pair_event,
  input  logic [COORD_BITS-1:0] pair_seed_x,
  input  logic [COORD_BITS-1:0] pair_seed_y,
  input  logic [1:0]            pair_seed_size,
  input  logic [COORD_BITS-1:0] pair_hit_x,
  input  logic [COORD_BITS-1:0] pair_hit_y,
  input  logic [1:0]            pair_hit_size,
  input  logic [2:0]            pair_planes,
  input  logic                  event_end,
  input  logic [STAMP_BITS-1:0] event_stamp,
  input  logic [4:0]            event_flags,
  output logic                  record_valid,
  output logic [63:1]           record_data,
  output logic                  record_end,
  output logic [STAMP_BITS-1:0] record_stamp,
  output logic [4:0]            record_flags
);

  always_ff @(posedge clk) begin
    if (reset) begin
      record_valid <= 1'b0;
      record_data <= '0;
      record_end <= 1'b0;
      record_stamp <= '0;
      record_flags <= '0;
    end else begin
      record_valid <= pair_keep;
      record_data <= {pair_event, pair_seed_x, pair_seed_y, pair_hit_x, pair_hit_y, pair_seed_size, pair_hit_size,
                      pair_planes};
      record_end <= event_end;
      record_stamp <= event_stamp;
      record_flags <= event_flags;
    end
  end

endmodule
