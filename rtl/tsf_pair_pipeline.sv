// Pair pipeline of the search engine
// Each issued pair is projected into y3 and the window bounds of the four target arrays are registered; the next
// stage compares every y3 entry and the three x arrays of the pair's bank with them, and the last stage keeps the pair
// when y3 confirms it and at least two x planes count. The end marker of each event
// runs down the same stages behind the event's last pair. Nothing here feeds back into the search loop.
module tsf_pair_pipeline
  import tsf_pkg::*;
#(
  parameter int ARRAY_DEPTH = 8
) (
  input  logic                              clk,
  input  logic                              reset,
  input  logic                              issue_pair,
  input  logic                              issue_bank,
  input  logic [7:0]                        issue_event,
  input  logic [25:0]                       issue_seed,
  input  logic [25:0]                       issue_hit,
  input  logic                              issue_end,
  input  logic [STAMP_BITS-1:0]             issue_stamp,
  input  logic [4:0]                        issue_flags,
  input  logic [1:0][ARRAY_DEPTH-1:0][23:0] y3_entries,
  input  logic [1:0][ARRAY_DEPTH-1:0]       y3_valid,
  input  logic [1:0][ARRAY_DEPTH-1:0][23:0] x1_entries,
  input  logic [1:0][ARRAY_DEPTH-1:0]       x1_valid,
  input  logic [1:0][ARRAY_DEPTH-1:0][23:0] x2_entries,
  input  logic [1:0][ARRAY_DEPTH-1:0]       x2_valid,
  input  logic [1:0][ARRAY_DEPTH-1:0][23:0] x3_entries,
  input  logic [1:0][ARRAY_DEPTH-1:0]       x3_valid,
  input  logic [COORD_BITS-1:0]             win_y3_x,
  input  logic [COORD_BITS-1:0]             win_y3_y,
  input  logic [COORD_BITS-1:0]             win_x_x,
  input  logic [COORD_BITS-1:0]             win_x_y,
  output logic                              pair_keep,
  output logic [7:0]                        pair_event,
  output logic [25:0]                       pair_seed,
  output logic [25:0]                       pair_hit,
  output logic [2:0]                        pair_planes,
  output logic                              event_end,
  output logic [STAMP_BITS-1:0]             event_stamp,
  output logic [4:0]                        event_flags
);

  localparam int PROJECTION_BITS = COORD_BITS + 2;
  localparam int TARGETS = 4;
  localparam int Y3 = 0;
  localparam int X1 = 1;
  localparam int X2 = 2;
  localparam int X3 = 3;

  // projection p = 2 * y2 - seed, never wrapped, and the window of each target array around its reference
  function automatic logic signed [PROJECTION_BITS-1:0] project(
    input logic [COORD_BITS-1:0] hit,
    input logic [COORD_BITS-1:0] seed
  );
    project = signed'({1'b0, hit, 1'b0}) - signed'({2'b00, seed});
  endfunction

  logic signed [PROJECTION_BITS-1:0] projection_x;
  logic signed [PROJECTION_BITS-1:0] projection_y;
  logic signed [PROJECTION_BITS-1:0] reference_x [TARGETS];
  logic signed [PROJECTION_BITS-1:0] reference_y [TARGETS];
  logic        [COORD_BITS-1:0]      window_x [TARGETS];
  logic        [COORD_BITS-1:0]      window_y [TARGETS];
  logic        [12:0]                low_x_next [TARGETS];
  logic        [12:0]                limit_x_next [TARGETS];
  logic        [12:0]                low_y_next [TARGETS];
  logic        [12:0]                limit_y_next [TARGETS];

  assign projection_x = project(issue_hit[25:14], issue_seed[25:14]);
  assign projection_y = project(issue_hit[13:2], issue_seed[13:2]);
  assign reference_x[Y3] = projection_x;
  assign reference_y[Y3] = projection_y;
  assign reference_x[X1] = PROJECTION_BITS'(issue_seed[25:14]);
  assign reference_y[X1] = PROJECTION_BITS'(issue_seed[13:2]);
  assign reference_x[X2] = PROJECTION_BITS'(issue_hit[25:14]);
  assign reference_y[X2] = PROJECTION_BITS'(issue_hit[13:2]);
  assign reference_x[X3] = projection_x;
  assign reference_y[X3] = projection_y;
  assign window_x[Y3] = win_y3_x;
  assign window_y[Y3] = win_y3_y;
  assign window_x[X1] = win_x_x;
  assign window_y[X1] = win_x_y;
  assign window_x[X2] = win_x_x;
  assign window_y[X2] = win_x_y;
  assign window_x[X3] = win_x_x;
  assign window_y[X3] = win_x_y;

  for (genvar t = 0; t < TARGETS; t++) begin : g_bounds
    tsf_window_bounds #(
      .CENTER_BITS (PROJECTION_BITS)
    ) u_x (
      .center    (reference_x[t]),
      .window    (window_x[t]),
      .low       (low_x_next[t]),
      .limit     (limit_x_next[t])
    );

    tsf_window_bounds #(
      .CENTER_BITS (PROJECTION_BITS)
    ) u_y (
      .center    (reference_y[t]),
      .window    (window_y[t]),
      .low       (low_y_next[t]),
      .limit     (limit_y_next[t])
    );
  end

  // projection stage
  logic                  project_valid;
  logic                  project_bank;
  logic [7:0]            project_event;
  logic [25:0]           project_seed;
  logic [25:0]           project_hit;
  logic [12:0]           low_x [TARGETS];
  logic [12:0]           limit_x [TARGETS];
  logic [12:0]           low_y [TARGETS];
  logic [12:0]           limit_y [TARGETS];
  logic                  project_end;
  logic [STAMP_BITS-1:0] project_stamp;
  logic [4:0]            project_flags;

  always_ff @(posedge clk) begin
    if (reset) begin
      project_valid <= 1'b0;
      project_bank <= 1'b0;
      project_event <= '0;
      project_seed <= '0;
      project_hit <= '0;
      for (int t = 0; t < TARGETS; t++) begin
        low_x[t] <= '0;
        limit_x[t] <= '0;
        low_y[t] <= '0;
        limit_y[t] <= '0;
      end
      project_end <= 1'b0;
      project_stamp <= '0;
      project_flags <= '0;
    end else begin
      project_valid <= issue_pair;
      project_bank <= issue_bank;
      project_event <= issue_event;
      project_seed <= issue_seed;
      project_hit <= issue_hit;
      for (int t = 0; t < TARGETS; t++) begin
        low_x[t] <= low_x_next[t];
        limit_x[t] <= limit_x_next[t];
        low_y[t] <= low_y_next[t];
        limit_y[t] <= limit_y_next[t];
      end
      project_end <= issue_end;
      project_stamp <= issue_stamp;
      project_flags <= issue_flags;
    end
  end

  // compare stage
  logic [ARRAY_DEPTH-1:0] y3_hit;
  logic [ARRAY_DEPTH-1:0] x1_hit;
  logic [ARRAY_DEPTH-1:0] x2_hit;
  logic [ARRAY_DEPTH-1:0] x3_hit;

  for (genvar i = 0; i < ARRAY_DEPTH; i++) begin : g_window
    tsf_window_compare u_y3 (
      .entry_x (y3_entries[project_bank][i][23:12]),
      .entry_y (y3_entries[project_bank][i][11:0]),
      .low_x   (low_x[Y3]),
      .limit_x (limit_x[Y3]),
      .low_y   (low_y[Y3]),
      .limit_y (limit_y[Y3]),
      .match   (y3_hit[i])
    );

    tsf_window_compare u_x1 (
      .entry_x (x1_entries[project_bank][i][23:12]),
      .entry_y (x1_entries[project_bank][i][11:0]),
      .low_x   (low_x[X1]),
      .limit_x (limit_x[X1]),
      .low_y   (low_y[X1]),
      .limit_y (limit_y[X1]),
      .match   (x1_hit[i])
    );

    tsf_window_compare u_x2 (
      .entry_x (x2_entries[project_bank][i][23:12]),
      .entry_y (x2_entries[project_bank][i][11:0]),
      .low_x   (low_x[X2]),
      .limit_x (limit_x[X2]),
      .low_y   (low_y[X2]),
      .limit_y (limit_y[X2]),
      .match   (x2_hit[i])
    );

    tsf_window_compare u_x3 (
      .entry_x (x3_entries[project_bank][i][23:12]),
      .entry_y (x3_entries[project_bank][i][11:0]),
      .low_x   (low_x[X3]),
      .limit_x (limit_x[X3]),
      .low_y   (low_y[X3]),
      .limit_y (limit_y[X3]),
      .match   (x3_hit[i])
    );
  end

  logic                   compare_valid;
  logic [7:0]             compare_event;
  logic [25:0]            compare_seed;
  logic [25:0]            compare_hit;
  logic [ARRAY_DEPTH-1:0] y3_match;
  logic [ARRAY_DEPTH-1:0] x1_match;
  logic [ARRAY_DEPTH-1:0] x2_match;
  logic [ARRAY_DEPTH-1:0] x3_match;
  logic                   compare_end;
  logic [STAMP_BITS-1:0]  compare_stamp;
  logic [4:0]             compare_flags;

  always_ff @(posedge clk) begin
    if (reset) begin
      compare_valid <= 1'b0;
      compare_event <= '0;
      compare_seed <= '0;
      compare_hit <= '0;
      y3_match <= '0;
      x1_match <= '0;
      x2_match <= '0;
      x3_match <= '0;
      compare_end <= 1'b0;
      compare_stamp <= '0;
      compare_flags <= '0;
    end else begin
      compare_valid <= project_valid;
      compare_event <= project_event;
      compare_seed <= project_seed;
      compare_hit <= project_hit;
      y3_match <= y3_hit & y3_valid[project_bank];
      x1_match <= x1_hit & x1_valid[project_bank];
      x2_match <= x2_hit & x2_valid[project_bank];
      x3_match <= x3_hit & x3_valid[project_bank];
      compare_end <= project_end;
      compare_stamp <= project_stamp;
      compare_flags <= project_flags;
    end
  end

  // decision stage
  logic [2:0] planes;
  logic       two_planes;

  assign planes = {|x3_match, |x2_match, |x1_match};
  assign two_planes = (planes[0] & planes[1]) | (planes[0] & planes[2]) | (planes[1] & planes[2]);

  always_ff @(posedge clk) begin
    if (reset) begin
      pair_keep <= 1'b0;
      pair_event <= '0;
      pair_seed <= '0;
      pair_hit <= '0;
      pair_planes <= '0;
      event_end <= 1'b0;
      event_stamp <= '0;
      event_flags <= '0;
    end else begin
      pair_keep <= compare_valid & |y3_match & two_planes;
      pair_event <= compare_event;
      pair_seed <= compare_seed;
      pair_hit <= compare_hit;
      pair_planes <= planes;
      event_end <= compare_end;
      event_stamp <= compare_stamp;
      event_flags <= compare_flags;
    end
  end

endmodule
