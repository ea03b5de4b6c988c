// Formatter that holds every record and end marker 16 cycles longer. Records still leave at C + 72, but the
// unpadded path grows past its limit of 63, so the unpadded-path check must fail on the RTL with this module.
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

  localparam int HOLD = 17;

  logic [HOLD-1:0]                  valid_line;
  logic [HOLD-1:0][63:1]            data_line;
  logic [HOLD-1:0]                  end_line;
  logic [HOLD-1:0][STAMP_BITS-1:0]  stamp_line;
  logic [HOLD-1:0][4:0]             flags_line;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_line <= '0;
      data_line <= '0;
      end_line <= '0;
      stamp_line <= '0;
      flags_line <= '0;
    end else begin
      valid_line <= {valid_line[HOLD-2:0], pair_keep};
      data_line <= {data_line[HOLD-2:0], {pair_event, pair_seed_x, pair_seed_y, pair_hit_x, pair_hit_y,
                                          pair_seed_size, pair_hit_size, pair_planes}};
      end_line <= {end_line[HOLD-2:0], event_end};
      stamp_line <= {stamp_line[HOLD-2:0], event_stamp};
      flags_line <= {flags_line[HOLD-2:0], event_flags};
    end
  end

  assign record_valid = valid_line[HOLD-1];
  assign record_data = data_line[HOLD-1];
  assign record_end = end_line[HOLD-1];
  assign record_stamp = stamp_line[HOLD-1];
  assign record_flags = flags_line[HOLD-1];

endmodule
