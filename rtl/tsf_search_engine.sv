// Search engine: seed queues, comparator arrays in two banks, the search loop and the pair pipeline
// The front end fills one bank with an event's seeds and clusters while the loop searches the other. A bank is
// cleared six edges after its load starts, which is after the last compare of its previous event and before the
// first cluster of the new one can arrive, and the arriving clusters go to the bank cleared last.
module tsf_search_engine
  import tsf_pkg::*;
#(
  parameter int ARRAY_DEPTH = 8
) (
  input  logic                              clk,
  input  logic                              reset,
  input  logic                              scan_en,
  input  logic [STAMP_BITS-1:0]             now,
  input  logic                              load_start,
  input  logic                              load_bank,
  input  logic [TAG_BITS-1:0]               load_tag,
  input  logic [PLANES-1:0]                 cluster_valid,
  input  logic [PLANES-1:0][COORD_BITS-1:0] cluster_x,
  input  logic [PLANES-1:0][COORD_BITS-1:0] cluster_y,
  input  logic [PLANES-1:0][1:0]            cluster_size,
  input  logic                              load_done,
  input  logic [COORD_BITS-1:0]             win_pair_x,
  input  logic [COORD_BITS-1:0]             win_pair_y,
  input  logic [COORD_BITS-1:0]             win_y3_x,
  input  logic [COORD_BITS-1:0]             win_y3_y,
  input  logic [COORD_BITS-1:0]             win_x_x,
  input  logic [COORD_BITS-1:0]             win_x_y,
  input  logic [COORD_BITS-1:0]             seed_inner_x_lo,
  input  logic [COORD_BITS-1:0]             seed_inner_x_hi,
  input  logic [COORD_BITS-1:0]             seed_inner_y_lo,
  input  logic [COORD_BITS-1:0]             seed_inner_y_hi,
  input  logic [COORD_BITS-1:0]             seed_outer_x_lo,
  input  logic [COORD_BITS-1:0]             seed_outer_x_hi,
  input  logic [COORD_BITS-1:0]             seed_outer_y_lo,
  input  logic [COORD_BITS-1:0]             seed_outer_y_hi,
  output logic [1:0]                        bank_claim_ok,
  output logic                              pair_keep,
  output logic [7:0]                        pair_event,
  output logic [COORD_BITS-1:0]             pair_seed_x,
  output logic [COORD_BITS-1:0]             pair_seed_y,
  output logic [1:0]                        pair_seed_size,
  output logic [COORD_BITS-1:0]             pair_hit_x,
  output logic [COORD_BITS-1:0]             pair_hit_y,
  output logic [1:0]                        pair_hit_size,
  output logic [2:0]                        pair_planes,
  output logic                              event_end,
  output logic [STAMP_BITS-1:0]             event_stamp,
  output logic [4:0]                        event_flags
);

  localparam int CLEAR_DELAY = 5;

  // bank clear and the bank being filled
  logic [1:0][CLEAR_DELAY-1:0] clear_delay;
  logic [1:0]                  bank_clear;
  logic                        fill_bank;

  always_ff @(posedge clk) begin
    if (reset) begin
      clear_delay <= '0;
      fill_bank <= 1'b0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        clear_delay[b] <= {clear_delay[b][CLEAR_DELAY-2:0], load_start & (load_bank == 1'(b))};
      end
      if (|bank_clear) begin
        fill_bank <= bank_clear[1];
      end
    end
  end

  assign bank_clear = {clear_delay[1][CLEAR_DELAY-1], clear_delay[0][CLEAR_DELAY-1]};

  // event tags, one per bank
  logic [1:0][TAG_BITS-1:0] bank_tag;

  always_ff @(posedge clk) begin
    if (reset) begin
      bank_tag <= '0;
    end else if (load_start) begin
      bank_tag[load_bank] <= load_tag;
    end
  end

  // seed regions
  logic [COORD_BITS-1:0] y1_x;
  logic [COORD_BITS-1:0] y1_y;
  logic                  inside_inner;
  logic                  inside_outer;
  logic                  seed_region;

  assign y1_x = cluster_x[PLANE_Y1];
  assign y1_y = cluster_y[PLANE_Y1];
  assign inside_inner = (y1_x >= seed_inner_x_lo) && (y1_x <= seed_inner_x_hi) &&
                        (y1_y >= seed_inner_y_lo) && (y1_y <= seed_inner_y_hi);
  assign inside_outer = (y1_x >= seed_outer_x_lo) && (y1_x <= seed_outer_x_hi) &&
                        (y1_y >= seed_outer_y_lo) && (y1_y <= seed_outer_y_hi);
  assign seed_region = inside_inner | ~inside_outer;

  // per bank storage
  logic [1:0]                        seed_write;
  logic [1:0]                        seed_pop;
  logic [1:0][25:0]                  seed_head;
  logic [1:0][12:0]                  seed_low_x;
  logic [1:0][12:0]                  seed_limit_x;
  logic [1:0][12:0]                  seed_low_y;
  logic [1:0][12:0]                  seed_limit_y;
  logic [1:0]                        seed_empty_next;
  logic [1:0][ARRAY_DEPTH-1:0][25:0] y2_entries;
  logic [1:0][ARRAY_DEPTH-1:0]       y2_valid;
  logic [1:0][ARRAY_DEPTH-1:0][23:0] y3_entries;
  logic [1:0][ARRAY_DEPTH-1:0]       y3_valid;
  logic [1:0][ARRAY_DEPTH-1:0][23:0] x1_entries;
  logic [1:0][ARRAY_DEPTH-1:0]       x1_valid;
  logic [1:0][ARRAY_DEPTH-1:0][23:0] x2_entries;
  logic [1:0][ARRAY_DEPTH-1:0]       x2_valid;
  logic [1:0][ARRAY_DEPTH-1:0][23:0] x3_entries;
  logic [1:0][ARRAY_DEPTH-1:0]       x3_valid;
  logic [1:0][PLANES-1:1]            array_overflow;
  logic [1:0]                        overflow_flag;
  logic [1:0]                        bank_overflow;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic [PLANES-1:0] load;

    assign load = cluster_valid & {PLANES{fill_bank == 1'(b)}};
    assign seed_write[b] = load[PLANE_Y1] & seed_region;

    tsf_seed_queue #(
      .DEPTH (SEED_DEPTH)
    ) u_seeds (
      .clk          (clk),
      .reset        (reset),
      .scan_en      (scan_en),
      .clear        (bank_clear[b]),
      .offer        (load[PLANE_Y1]),
      .write        (seed_write[b]),
      .data_in      ({cluster_x[PLANE_Y1], cluster_y[PLANE_Y1], cluster_size[PLANE_Y1]}),
      .pop          (seed_pop[b]),
      .window_x     (win_pair_x),
      .window_y     (win_pair_y),
      .head         (seed_head[b]),
      .head_low_x   (seed_low_x[b]),
      .head_limit_x (seed_limit_x[b]),
      .head_low_y   (seed_low_y[b]),
      .head_limit_y (seed_limit_y[b]),
      .empty_next   (seed_empty_next[b])
    );

    tsf_comparator_array #(
      .DEPTH (ARRAY_DEPTH),
      .WIDTH (26)
    ) u_y2 (
      .clk      (clk),
      .reset    (reset),
      .scan_en  (scan_en),
      .clear    (bank_clear[b]),
      .load     (load[PLANE_Y2]),
      .data_in  ({cluster_x[PLANE_Y2], cluster_y[PLANE_Y2], cluster_size[PLANE_Y2]}),
      .entries  (y2_entries[b]),
      .valid    (y2_valid[b]),
      .overflow (array_overflow[b][PLANE_Y2])
    );

    tsf_comparator_array #(
      .DEPTH (ARRAY_DEPTH),
      .WIDTH (24)
    ) u_y3 (
      .clk      (clk),
      .reset    (reset),
      .scan_en  (scan_en),
      .clear    (bank_clear[b]),
      .load     (load[PLANE_Y3]),
      .data_in  ({cluster_x[PLANE_Y3], cluster_y[PLANE_Y3]}),
      .entries  (y3_entries[b]),
      .valid    (y3_valid[b]),
      .overflow (array_overflow[b][PLANE_Y3])
    );

    tsf_comparator_array #(
      .DEPTH (ARRAY_DEPTH),
      .WIDTH (24)
    ) u_x1 (
      .clk      (clk),
      .reset    (reset),
      .scan_en  (scan_en),
      .clear    (bank_clear[b]),
      .load     (load[PLANE_X1]),
      .data_in  ({cluster_x[PLANE_X1], cluster_y[PLANE_X1]}),
      .entries  (x1_entries[b]),
      .valid    (x1_valid[b]),
      .overflow (array_overflow[b][PLANE_X1])
    );

    tsf_comparator_array #(
      .DEPTH (ARRAY_DEPTH),
      .WIDTH (24)
    ) u_x2 (
      .clk      (clk),
      .reset    (reset),
      .scan_en  (scan_en),
      .clear    (bank_clear[b]),
      .load     (load[PLANE_X2]),
      .data_in  ({cluster_x[PLANE_X2], cluster_y[PLANE_X2]}),
      .entries  (x2_entries[b]),
      .valid    (x2_valid[b]),
      .overflow (array_overflow[b][PLANE_X2])
    );

    tsf_comparator_array #(
      .DEPTH (ARRAY_DEPTH),
      .WIDTH (24)
    ) u_x3 (
      .clk      (clk),
      .reset    (reset),
      .scan_en  (scan_en),
      .clear    (bank_clear[b]),
      .load     (load[PLANE_X3]),
      .data_in  ({cluster_x[PLANE_X3], cluster_y[PLANE_X3]}),
      .entries  (x3_entries[b]),
      .valid    (x3_valid[b]),
      .overflow (array_overflow[b][PLANE_X3])
    );

    // array overflow of the event in this bank, including a cluster dropped in the bank's last load cycle
    assign bank_overflow[b] = overflow_flag[b] | (|array_overflow[b]);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      overflow_flag <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (bank_clear[b]) begin
          overflow_flag[b] <= 1'b0;
        end else if (|array_overflow[b]) begin
          overflow_flag[b] <= 1'b1;
        end
      end
    end
  end

  // search loop
  logic                  issue_pair;
  logic                  issue_bank;
  logic [7:0]            issue_event;
  logic [25:0]           issue_seed;
  logic [25:0]           issue_hit;
  logic                  issue_end;
  logic [STAMP_BITS-1:0] issue_stamp;
  logic [4:0]            issue_flags;

  tsf_search_loop #(
    .ARRAY_DEPTH (ARRAY_DEPTH)
  ) u_loop (
    .clk             (clk),
    .reset           (reset),
    .now             (now),
    .load_start      (load_start),
    .load_bank       (load_bank),
    .load_done       (load_done),
    .fill_bank       (fill_bank),
    .bank_tag        (bank_tag),
    .bank_overflow   (bank_overflow),
    .seed_head       (seed_head),
    .seed_low_x      (seed_low_x),
    .seed_limit_x    (seed_limit_x),
    .seed_low_y      (seed_low_y),
    .seed_limit_y    (seed_limit_y),
    .seed_empty_next (seed_empty_next),
    .y2_entries      (y2_entries),
    .y2_valid        (y2_valid),
    .seed_pop        (seed_pop),
    .bank_claim_ok   (bank_claim_ok),
    .issue_pair      (issue_pair),
    .issue_bank      (issue_bank),
    .issue_event     (issue_event),
    .issue_seed      (issue_seed),
    .issue_hit       (issue_hit),
    .issue_end       (issue_end),
    .issue_stamp     (issue_stamp),
    .issue_flags     (issue_flags)
  );

  // pair pipeline
  logic [25:0] pair_seed;
  logic [25:0] pair_hit;

  tsf_pair_pipeline #(
    .ARRAY_DEPTH (ARRAY_DEPTH)
  ) u_pipeline (
    .clk         (clk),
    .reset       (reset),
    .issue_pair  (issue_pair),
    .issue_bank  (issue_bank),
    .issue_event (issue_event),
    .issue_seed  (issue_seed),
    .issue_hit   (issue_hit),
    .issue_end   (issue_end),
    .issue_stamp (issue_stamp),
    .issue_flags (issue_flags),
    .y3_entries  (y3_entries),
    .y3_valid    (y3_valid),
    .x1_entries  (x1_entries),
    .x1_valid    (x1_valid),
    .x2_entries  (x2_entries),
    .x2_valid    (x2_valid),
    .x3_entries  (x3_entries),
    .x3_valid    (x3_valid),
    .win_y3_x    (win_y3_x),
    .win_y3_y    (win_y3_y),
    .win_x_x     (win_x_x),
    .win_x_y     (win_x_y),
    .pair_keep   (pair_keep),
    .pair_event  (pair_event),
    .pair_seed   (pair_seed),
    .pair_hit    (pair_hit),
    .pair_planes (pair_planes),
    .event_end   (event_end),
    .event_stamp (event_stamp),
    .event_flags (event_flags)
  );

  assign pair_seed_x = pair_seed[25:14];
  assign pair_seed_y = pair_seed[13:2];
  assign pair_seed_size = pair_seed[1:0];
  assign pair_hit_x = pair_hit[25:14];
  assign pair_hit_y = pair_hit[13:2];
  assign pair_hit_size = pair_hit[1:0];

endmodule
