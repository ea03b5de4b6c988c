// Top level of the track-segment finder slice. Six plane streams are built into their event buffers, read
// out at the close, clustered, mapped and searched, and the segment records leave through the output buffer
// exactly 72 core cycles after each close. The clock mux, the reset synchronizers and the APB interface sit
// at the edges of the block next to their pins.
module tsf_slice
  import tsf_pkg::*;
#(
  parameter int ARRAY_DEPTH = 8
) (
  // hit streams
  input  logic        hit_y1_valid,
  input  logic [31:0] hit_y1_data,
  input  logic        hit_y2_valid,
  input  logic [31:0] hit_y2_data,
  input  logic        hit_y3_valid,
  input  logic [31:0] hit_y3_data,
  input  logic        hit_x1_valid,
  input  logic [31:0] hit_x1_data,
  input  logic        hit_x2_valid,
  input  logic [31:0] hit_x2_data,
  input  logic        hit_x3_valid,
  input  logic [31:0] hit_x3_data,

  // segment records and errors
  output logic        seg_valid,
  output logic [63:0] seg_data,
  output logic [7:0]  err_flags,

  // clocks and resets
  input  logic        clk_bx3,
  input  logic        clk_bx2,
  input  logic        rst_n,

  // APB
  input  logic        pclk,
  input  logic        presetn,
  input  logic [11:0] apb_addr,
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,

  // test
  input  logic        scan_clk,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  logic core_clk;
  logic core_reset;
  logic mode_state;
  logic mode_request;
  logic mode_slow;
  logic switch_window;

  logic reg_request;
  logic reg_write;
  logic [9:0] reg_address;
  logic [31:0] reg_wdata;
  logic reg_acknowledge;
  logic [31:0] reg_rdata;
  logic reg_error;
  logic reg_blocked;

  logic [2:0] slice_index;
  logic [8:0] timeout;
  logic [7:0] err_mask;
  logic [9:0] caps_fast;
  logic [9:0] caps_slow;
  logic [COORD_BITS-1:0] win_pair_x;
  logic [COORD_BITS-1:0] win_pair_y;
  logic [COORD_BITS-1:0] win_y3_x;
  logic [COORD_BITS-1:0] win_y3_y;
  logic [COORD_BITS-1:0] win_x_x;
  logic [COORD_BITS-1:0] win_x_y;
  logic [COORD_BITS-1:0] seed_inner_x_lo;
  logic [COORD_BITS-1:0] seed_inner_x_hi;
  logic [COORD_BITS-1:0] seed_inner_y_lo;
  logic [COORD_BITS-1:0] seed_inner_y_hi;
  logic [COORD_BITS-1:0] seed_outer_x_lo;
  logic [COORD_BITS-1:0] seed_outer_x_hi;
  logic [COORD_BITS-1:0] seed_outer_y_lo;
  logic [COORD_BITS-1:0] seed_outer_y_hi;
  logic [PLANES-1:0][15:0][COORD_BITS-1:0] offset_x;
  logic [PLANES-1:0][15:0][COORD_BITS-1:0] offset_y;

  logic [STAMP_BITS-1:0] now;
  logic [PLANES-1:0] hit_valid;
  logic [PLANES-1:0][31:0] hit_data;

  logic [PLANES-1:0][4:0] lookup_slot;
  logic [PLANES-1:0] lookup_free;
  logic [PLANES-1:0] lookup_joinable;
  logic [PLANES-1:0] lookup_active;
  logic [PLANES-1:0] lookup_late;
  logic [PLANES-1:0] lookup_done;
  logic [PLANES-1:0] open_valid;
  logic [PLANES-1:0][4:0] open_slot;
  logic [PLANES-1:0][2:0] open_event;
  logic [PLANES-1:0] trailer_valid;
  logic [PLANES-1:0][4:0] trailer_slot;
  logic [PLANES-1:0] mark_valid;
  logic [PLANES-1:0][4:0] mark_slot;
  logic [PLANES-1:0] packet_taking;
  logic [PLANES-1:0][4:0] packet_slot;
  logic [PLANES-1:0][7:0] builder_flags;
  logic closed_valid;
  logic [4:0] closed_slot;
  logic [SLOTS-1:0] freed_slots;
  logic [PLANES-1:0] write_enable;
  logic [PLANES-1:0][8:0] write_address;
  logic [PLANES-1:0][19:0] write_data;

  logic head_ready;
  logic [4:0] head_slot;
  logic grant;
  logic release_valid;
  logic [4:0] release_slot;
  logic [PLANES-1:0][4:0] plane_count;
  logic [PLANES-1:0] read_enable;
  logic [8:0] read_address;
  logic [PLANES-1:0][19:0] read_data;
  logic [PLANES-1:0] readout_valid;
  logic [PLANES-1:0] readout_last;
  logic [PLANES-1:0][19:0] readout_data;

  logic [PLANES-1:0] run_valid;
  logic [PLANES-1:0][3:0] run_chip_row;
  logic [PLANES-1:0][3:0] run_chip_column;
  logic [PLANES-1:0][7:0] run_column;
  logic [PLANES-1:0][3:0] run_row;
  logic [PLANES-1:0][1:0] run_size;

  logic load_start;
  logic load_bank;
  logic [TAG_BITS-1:0] load_tag;
  logic load_done;
  logic [PLANES-1:0] cluster_valid;
  logic [PLANES-1:0][COORD_BITS-1:0] cluster_x;
  logic [PLANES-1:0][COORD_BITS-1:0] cluster_y;
  logic [PLANES-1:0][1:0] cluster_size;
  logic [1:0] bank_claim_ok;
  logic [7:0] word_flags;

  logic pair_keep;
  logic [7:0] pair_event;
  logic [COORD_BITS-1:0] pair_seed_x;
  logic [COORD_BITS-1:0] pair_seed_y;
  logic [1:0] pair_seed_size;
  logic [COORD_BITS-1:0] pair_hit_x;
  logic [COORD_BITS-1:0] pair_hit_y;
  logic [1:0] pair_hit_size;
  logic [2:0] pair_planes;
  logic event_end;
  logic [STAMP_BITS-1:0] event_stamp;
  logic [4:0] event_flags;

  logic record_valid;
  logic [63:1] record_data;
  logic record_end;
  logic [STAMP_BITS-1:0] record_stamp;
  logic [4:0] record_flags;
  logic [7:0] port_flags;

  // Scan chains are stitched in the layout; until then the outputs stay low.
  assign scan_out = '0;

  // clocks and resets
  tsf_clock_mux u_clock_mux (
    .clk_bx3      (clk_bx3),
    .clk_bx2      (clk_bx2),
    .scan_clk     (scan_clk),
    .test_mode    (test_mode),
    .rst_n        (rst_n),
    .mode_request (mode_request),
    .core_clk     (core_clk),
    .mode_state   (mode_state)
  );

  tsf_reset_sync u_core_reset (
    .clk           (core_clk),
    .reset_n_async (rst_n),
    .reset         (core_reset)
  );

  // registers
  tsf_apb_if u_apb (
    .pclk            (pclk),
    .presetn         (presetn),
    .scan_clk        (scan_clk),
    .test_mode       (test_mode),
    .rst_n           (rst_n),
    .core_reset      (core_reset),
    .apb_addr        (apb_addr),
    .apb_sel         (apb_sel),
    .apb_enable      (apb_enable),
    .apb_write       (apb_write),
    .apb_wdata       (apb_wdata),
    .apb_rdata       (apb_rdata),
    .apb_ready       (apb_ready),
    .apb_slverr      (apb_slverr),
    .reg_request     (reg_request),
    .reg_write       (reg_write),
    .reg_address     (reg_address),
    .reg_wdata       (reg_wdata),
    .reg_acknowledge (reg_acknowledge),
    .reg_rdata       (reg_rdata),
    .reg_error       (reg_error),
    .reg_blocked     (reg_blocked)
  );

  tsf_config u_config (
    .clk             (core_clk),
    .reset           (core_reset),
    .scan_en         (scan_en),
    .reg_request     (reg_request),
    .reg_write       (reg_write),
    .reg_address     (reg_address),
    .reg_wdata       (reg_wdata),
    .reg_acknowledge (reg_acknowledge),
    .reg_rdata       (reg_rdata),
    .reg_error       (reg_error),
    .reg_blocked     (reg_blocked),
    .mode_state      (mode_state),
    .mode_request    (mode_request),
    .mode_slow       (mode_slow),
    .switch_window   (switch_window),
    .port_flags      (port_flags),
    .slice_index     (slice_index),
    .timeout         (timeout),
    .err_mask        (err_mask),
    .caps_fast       (caps_fast),
    .caps_slow       (caps_slow),
    .win_pair_x      (win_pair_x),
    .win_pair_y      (win_pair_y),
    .win_y3_x        (win_y3_x),
    .win_y3_y        (win_y3_y),
    .win_x_x         (win_x_x),
    .win_x_y         (win_x_y),
    .seed_inner_x_lo (seed_inner_x_lo),
    .seed_inner_x_hi (seed_inner_x_hi),
    .seed_inner_y_lo (seed_inner_y_lo),
    .seed_inner_y_hi (seed_inner_y_hi),
    .seed_outer_x_lo (seed_outer_x_lo),
    .seed_outer_x_hi (seed_outer_x_hi),
    .seed_outer_y_lo (seed_outer_y_lo),
    .seed_outer_y_hi (seed_outer_y_hi),
    .offset_x        (offset_x),
    .offset_y        (offset_y)
  );

  // plane streams
  assign hit_valid[PLANE_Y1] = hit_y1_valid;
  assign hit_data[PLANE_Y1] = hit_y1_data;
  assign hit_valid[PLANE_Y2] = hit_y2_valid;
  assign hit_data[PLANE_Y2] = hit_y2_data;
  assign hit_valid[PLANE_Y3] = hit_y3_valid;
  assign hit_data[PLANE_Y3] = hit_y3_data;
  assign hit_valid[PLANE_X1] = hit_x1_valid;
  assign hit_data[PLANE_X1] = hit_x1_data;
  assign hit_valid[PLANE_X2] = hit_x2_valid;
  assign hit_data[PLANE_X2] = hit_x2_data;
  assign hit_valid[PLANE_X3] = hit_x3_valid;
  assign hit_data[PLANE_X3] = hit_x3_data;

  // plane y1
  tsf_event_builder u_builder_y1 (
    .clk             (core_clk),
    .reset           (core_reset),
    .scan_en         (scan_en),
    .hit_valid       (hit_valid[PLANE_Y1]),
    .hit_data        (hit_data[PLANE_Y1]),
    .slice_index     (slice_index),
    .switch_window   (switch_window),
    .lookup_slot     (lookup_slot[PLANE_Y1]),
    .lookup_free     (lookup_free[PLANE_Y1]),
    .lookup_joinable (lookup_joinable[PLANE_Y1]),
    .lookup_active   (lookup_active[PLANE_Y1]),
    .lookup_late     (lookup_late[PLANE_Y1]),
    .lookup_done     (lookup_done[PLANE_Y1]),
    .open_valid      (open_valid[PLANE_Y1]),
    .open_slot       (open_slot[PLANE_Y1]),
    .open_event      (open_event[PLANE_Y1]),
    .trailer_valid   (trailer_valid[PLANE_Y1]),
    .trailer_slot    (trailer_slot[PLANE_Y1]),
    .mark_valid      (mark_valid[PLANE_Y1]),
    .mark_slot       (mark_slot[PLANE_Y1]),
    .packet_taking   (packet_taking[PLANE_Y1]),
    .packet_slot     (packet_slot[PLANE_Y1]),
    .word_flags      (builder_flags[PLANE_Y1]),
    .closed_valid    (closed_valid),
    .closed_slot     (closed_slot),
    .freed_slots     (freed_slots),
    .read_slot       (head_slot),
    .read_count      (plane_count[PLANE_Y1]),
    .write_enable    (write_enable[PLANE_Y1]),
    .write_address   (write_address[PLANE_Y1]),
    .write_data      (write_data[PLANE_Y1])
  );

  tsf_event_buffer u_buffer_y1 (
    .clk           (core_clk),
    .scan_en       (scan_en),
    .write_enable  (write_enable[PLANE_Y1]),
    .write_address (write_address[PLANE_Y1]),
    .write_data    (write_data[PLANE_Y1]),
    .read_enable   (read_enable[PLANE_Y1]),
    .read_address  (read_address),
    .read_data     (read_data[PLANE_Y1])
  );

  tsf_clusterer u_clusterer_y1 (
    .clk                 (core_clk),
    .reset               (core_reset),
    .hit_valid           (readout_valid[PLANE_Y1]),
    .hit_last            (readout_last[PLANE_Y1]),
    .hit_data            (readout_data[PLANE_Y1]),
    .cluster_valid       (run_valid[PLANE_Y1]),
    .cluster_chip_row    (run_chip_row[PLANE_Y1]),
    .cluster_chip_column (run_chip_column[PLANE_Y1]),
    .cluster_column      (run_column[PLANE_Y1]),
    .cluster_row         (run_row[PLANE_Y1]),
    .cluster_size        (run_size[PLANE_Y1])
  );

  tsf_mapper u_mapper_y1 (
    .clk                 (core_clk),
    .reset               (core_reset),
    .offset_x            (offset_x[PLANE_Y1]),
    .offset_y            (offset_y[PLANE_Y1]),
    .cluster_valid       (run_valid[PLANE_Y1]),
    .cluster_chip_row    (run_chip_row[PLANE_Y1]),
    .cluster_chip_column (run_chip_column[PLANE_Y1]),
    .cluster_column      (run_column[PLANE_Y1]),
    .cluster_row         (run_row[PLANE_Y1]),
    .cluster_size        (run_size[PLANE_Y1]),
    .mapped_valid        (cluster_valid[PLANE_Y1]),
    .mapped_x            (cluster_x[PLANE_Y1]),
    .mapped_y            (cluster_y[PLANE_Y1]),
    .mapped_size         (cluster_size[PLANE_Y1])
  );

  // plane y2
  tsf_event_builder u_builder_y2 (
    .clk             (core_clk),
    .reset           (core_reset),
    .scan_en         (scan_en),
    .hit_valid       (hit_valid[PLANE_Y2]),
    .hit_data        (hit_data[PLANE_Y2]),
    .slice_index     (slice_index),
    .switch_window   (switch_window),
    .lookup_slot     (lookup_slot[PLANE_Y2]),
    .lookup_free     (lookup_free[PLANE_Y2]),
    .lookup_joinable (lookup_joinable[PLANE_Y2]),
    .lookup_active   (lookup_active[PLANE_Y2]),
    .lookup_late     (lookup_late[PLANE_Y2]),
    .lookup_done     (lookup_done[PLANE_Y2]),
    .open_valid      (open_valid[PLANE_Y2]),
    .open_slot       (open_slot[PLANE_Y2]),
    .open_event      (open_event[PLANE_Y2]),
    .trailer_valid   (trailer_valid[PLANE_Y2]),
    .trailer_slot    (trailer_slot[PLANE_Y2]),
    .mark_valid      (mark_valid[PLANE_Y2]),
    .mark_slot       (mark_slot[PLANE_Y2]),
    .packet_taking   (packet_taking[PLANE_Y2]),
    .packet_slot     (packet_slot[PLANE_Y2]),
    .word_flags      (builder_flags[PLANE_Y2]),
    .closed_valid    (closed_valid),
    .closed_slot     (closed_slot),
    .freed_slots     (freed_slots),
    .read_slot       (head_slot),
    .read_count      (plane_count[PLANE_Y2]),
    .write_enable    (write_enable[PLANE_Y2]),
    .write_address   (write_address[PLANE_Y2]),
    .write_data      (write_data[PLANE_Y2])
  );

  tsf_event_buffer u_buffer_y2 (
    .clk           (core_clk),
    .scan_en       (scan_en),
    .write_enable  (write_enable[PLANE_Y2]),
    .write_address (write_address[PLANE_Y2]),
    .write_data    (write_data[PLANE_Y2]),
    .read_enable   (read_enable[PLANE_Y2]),
    .read_address  (read_address),
    .read_data     (read_data[PLANE_Y2])
  );

  tsf_clusterer u_clusterer_y2 (
    .clk                 (core_clk),
    .reset               (core_reset),
    .hit_valid           (readout_valid[PLANE_Y2]),
    .hit_last            (readout_last[PLANE_Y2]),
    .hit_data            (readout_data[PLANE_Y2]),
    .cluster_valid       (run_valid[PLANE_Y2]),
    .cluster_chip_row    (run_chip_row[PLANE_Y2]),
    .cluster_chip_column (run_chip_column[PLANE_Y2]),
    .cluster_column      (run_column[PLANE_Y2]),
    .cluster_row         (run_row[PLANE_Y2]),
    .cluster_size        (run_size[PLANE_Y2])
  );

  tsf_mapper u_mapper_y2 (
    .clk                 (core_clk),
    .reset               (core_reset),
    .offset_x            (offset_x[PLANE_Y2]),
    .offset_y            (offset_y[PLANE_Y2]),
    .cluster_valid       (run_valid[PLANE_Y2]),
    .cluster_chip_row    (run_chip_row[PLANE_Y2]),
    .cluster_chip_column (run_chip_column[PLANE_Y2]),
    .cluster_column      (run_column[PLANE_Y2]),
    .cluster_row         (run_row[PLANE_Y2]),
    .cluster_size        (run_size[PLANE_Y2]),
    .mapped_valid        (cluster_valid[PLANE_Y2]),
    .mapped_x            (cluster_x[PLANE_Y2]),
    .mapped_y            (cluster_y[PLANE_Y2]),
    .mapped_size         (cluster_size[PLANE_Y2])
  );

  // plane y3
  tsf_event_builder u_builder_y3 (
    .clk             (core_clk),
    .reset           (core_reset),
    .scan_en         (scan_en),
    .hit_valid       (hit_valid[PLANE_Y3]),
    .hit_data        (hit_data[PLANE_Y3]),
    .slice_index     (slice_index),
    .switch_window   (switch_window),
    .lookup_slot     (lookup_slot[PLANE_Y3]),
    .lookup_free     (lookup_free[PLANE_Y3]),
    .lookup_joinable (lookup_joinable[PLANE_Y3]),
    .lookup_active   (lookup_active[PLANE_Y3]),
    .lookup_late     (lookup_late[PLANE_Y3]),
    .lookup_done     (lookup_done[PLANE_Y3]),
    .open_valid      (open_valid[PLANE_Y3]),
    .open_slot       (open_slot[PLANE_Y3]),
    .open_event      (open_event[PLANE_Y3]),
    .trailer_valid   (trailer_valid[PLANE_Y3]),
    .trailer_slot    (trailer_slot[PLANE_Y3]),
    .mark_valid      (mark_valid[PLANE_Y3]),
    .mark_slot       (mark_slot[PLANE_Y3]),
    .packet_taking   (packet_taking[PLANE_Y3]),
    .packet_slot     (packet_slot[PLANE_Y3]),
    .word_flags      (builder_flags[PLANE_Y3]),
    .closed_valid    (closed_valid),
    .closed_slot     (closed_slot),
    .freed_slots     (freed_slots),
    .read_slot       (head_slot),
    .read_count      (plane_count[PLANE_Y3]),
    .write_enable    (write_enable[PLANE_Y3]),
    .write_address   (write_address[PLANE_Y3]),
    .write_data      (write_data[PLANE_Y3])
  );

  tsf_event_buffer u_buffer_y3 (
    .clk           (core_clk),
    .scan_en       (scan_en),
    .write_enable  (write_enable[PLANE_Y3]),
    .write_address (write_address[PLANE_Y3]),
    .write_data    (write_data[PLANE_Y3]),
    .read_enable   (read_enable[PLANE_Y3]),
    .read_address  (read_address),
    .read_data     (read_data[PLANE_Y3])
  );

  tsf_clusterer u_clusterer_y3 (
    .clk                 (core_clk),
    .reset               (core_reset),
    .hit_valid           (readout_valid[PLANE_Y3]),
    .hit_last            (readout_last[PLANE_Y3]),
    .hit_data            (readout_data[PLANE_Y3]),
    .cluster_valid       (run_valid[PLANE_Y3]),
    .cluster_chip_row    (run_chip_row[PLANE_Y3]),
    .cluster_chip_column (run_chip_column[PLANE_Y3]),
    .cluster_column      (run_column[PLANE_Y3]),
    .cluster_row         (run_row[PLANE_Y3]),
    .cluster_size        (run_size[PLANE_Y3])
  );

  tsf_mapper u_mapper_y3 (
    .clk                 (core_clk),
    .reset               (core_reset),
    .offset_x            (offset_x[PLANE_Y3]),
    .offset_y            (offset_y[PLANE_Y3]),
    .cluster_valid       (run_valid[PLANE_Y3]),
    .cluster_chip_row    (run_chip_row[PLANE_Y3]),
    .cluster_chip_column (run_chip_column[PLANE_Y3]),
    .cluster_column      (run_column[PLANE_Y3]),
    .cluster_row         (run_row[PLANE_Y3]),
    .cluster_size        (run_size[PLANE_Y3]),
    .mapped_valid        (cluster_valid[PLANE_Y3]),
    .mapped_x            (cluster_x[PLANE_Y3]),
    .mapped_y            (cluster_y[PLANE_Y3]),
    .mapped_size         (cluster_size[PLANE_Y3])
  );

  // plane x1
  tsf_event_builder u_builder_x1 (
    .clk             (core_clk),
    .reset           (core_reset),
    .scan_en         (scan_en),
    .hit_valid       (hit_valid[PLANE_X1]),
    .hit_data        (hit_data[PLANE_X1]),
    .slice_index     (slice_index),
    .switch_window   (switch_window),
    .lookup_slot     (lookup_slot[PLANE_X1]),
    .lookup_free     (lookup_free[PLANE_X1]),
    .lookup_joinable (lookup_joinable[PLANE_X1]),
    .lookup_active   (lookup_active[PLANE_X1]),
    .lookup_late     (lookup_late[PLANE_X1]),
    .lookup_done     (lookup_done[PLANE_X1]),
    .open_valid      (open_valid[PLANE_X1]),
    .open_slot       (open_slot[PLANE_X1]),
    .open_event      (open_event[PLANE_X1]),
    .trailer_valid   (trailer_valid[PLANE_X1]),
    .trailer_slot    (trailer_slot[PLANE_X1]),
    .mark_valid      (mark_valid[PLANE_X1]),
    .mark_slot       (mark_slot[PLANE_X1]),
    .packet_taking   (packet_taking[PLANE_X1]),
    .packet_slot     (packet_slot[PLANE_X1]),
    .word_flags      (builder_flags[PLANE_X1]),
    .closed_valid    (closed_valid),
    .closed_slot     (closed_slot),
    .freed_slots     (freed_slots),
    .read_slot       (head_slot),
    .read_count      (plane_count[PLANE_X1]),
    .write_enable    (write_enable[PLANE_X1]),
    .write_address   (write_address[PLANE_X1]),
    .write_data      (write_data[PLANE_X1])
  );

  tsf_event_buffer u_buffer_x1 (
    .clk           (core_clk),
    .scan_en       (scan_en),
    .write_enable  (write_enable[PLANE_X1]),
    .write_address (write_address[PLANE_X1]),
    .write_data    (write_data[PLANE_X1]),
    .read_enable   (read_enable[PLANE_X1]),
    .read_address  (read_address),
    .read_data     (read_data[PLANE_X1])
  );

  tsf_clusterer u_clusterer_x1 (
    .clk                 (core_clk),
    .reset               (core_reset),
    .hit_valid           (readout_valid[PLANE_X1]),
    .hit_last            (readout_last[PLANE_X1]),
    .hit_data            (readout_data[PLANE_X1]),
    .cluster_valid       (run_valid[PLANE_X1]),
    .cluster_chip_row    (run_chip_row[PLANE_X1]),
    .cluster_chip_column (run_chip_column[PLANE_X1]),
    .cluster_column      (run_column[PLANE_X1]),
    .cluster_row         (run_row[PLANE_X1]),
    .cluster_size        (run_size[PLANE_X1])
  );

  tsf_mapper u_mapper_x1 (
    .clk                 (core_clk),
    .reset               (core_reset),
    .offset_x            (offset_x[PLANE_X1]),
    .offset_y            (offset_y[PLANE_X1]),
    .cluster_valid       (run_valid[PLANE_X1]),
    .cluster_chip_row    (run_chip_row[PLANE_X1]),
    .cluster_chip_column (run_chip_column[PLANE_X1]),
    .cluster_column      (run_column[PLANE_X1]),
    .cluster_row         (run_row[PLANE_X1]),
    .cluster_size        (run_size[PLANE_X1]),
    .mapped_valid        (cluster_valid[PLANE_X1]),
    .mapped_x            (cluster_x[PLANE_X1]),
    .mapped_y            (cluster_y[PLANE_X1]),
    .mapped_size         (cluster_size[PLANE_X1])
  );

  // plane x2
  tsf_event_builder u_builder_x2 (
    .clk             (core_clk),
    .reset           (core_reset),
    .scan_en         (scan_en),
    .hit_valid       (hit_valid[PLANE_X2]),
    .hit_data        (hit_data[PLANE_X2]),
    .slice_index     (slice_index),
    .switch_window   (switch_window),
    .lookup_slot     (lookup_slot[PLANE_X2]),
    .lookup_free     (lookup_free[PLANE_X2]),
    .lookup_joinable (lookup_joinable[PLANE_X2]),
    .lookup_active   (lookup_active[PLANE_X2]),
    .lookup_late     (lookup_late[PLANE_X2]),
    .lookup_done     (lookup_done[PLANE_X2]),
    .open_valid      (open_valid[PLANE_X2]),
    .open_slot       (open_slot[PLANE_X2]),
    .open_event      (open_event[PLANE_X2]),
    .trailer_valid   (trailer_valid[PLANE_X2]),
    .trailer_slot    (trailer_slot[PLANE_X2]),
    .mark_valid      (mark_valid[PLANE_X2]),
    .mark_slot       (mark_slot[PLANE_X2]),
    .packet_taking   (packet_taking[PLANE_X2]),
    .packet_slot     (packet_slot[PLANE_X2]),
    .word_flags      (builder_flags[PLANE_X2]),
    .closed_valid    (closed_valid),
    .closed_slot     (closed_slot),
    .freed_slots     (freed_slots),
    .read_slot       (head_slot),
    .read_count      (plane_count[PLANE_X2]),
    .write_enable    (write_enable[PLANE_X2]),
    .write_address   (write_address[PLANE_X2]),
    .write_data      (write_data[PLANE_X2])
  );

  tsf_event_buffer u_buffer_x2 (
    .clk           (core_clk),
    .scan_en       (scan_en),
    .write_enable  (write_enable[PLANE_X2]),
    .write_address (write_address[PLANE_X2]),
    .write_data    (write_data[PLANE_X2]),
    .read_enable   (read_enable[PLANE_X2]),
    .read_address  (read_address),
    .read_data     (read_data[PLANE_X2])
  );

  tsf_clusterer u_clusterer_x2 (
    .clk                 (core_clk),
    .reset               (core_reset),
    .hit_valid           (readout_valid[PLANE_X2]),
    .hit_last            (readout_last[PLANE_X2]),
    .hit_data            (readout_data[PLANE_X2]),
    .cluster_valid       (run_valid[PLANE_X2]),
    .cluster_chip_row    (run_chip_row[PLANE_X2]),
    .cluster_chip_column (run_chip_column[PLANE_X2]),
    .cluster_column      (run_column[PLANE_X2]),
    .cluster_row         (run_row[PLANE_X2]),
    .cluster_size        (run_size[PLANE_X2])
  );

  tsf_mapper u_mapper_x2 (
    .clk                 (core_clk),
    .reset               (core_reset),
    .offset_x            (offset_x[PLANE_X2]),
    .offset_y            (offset_y[PLANE_X2]),
    .cluster_valid       (run_valid[PLANE_X2]),
    .cluster_chip_row    (run_chip_row[PLANE_X2]),
    .cluster_chip_column (run_chip_column[PLANE_X2]),
    .cluster_column      (run_column[PLANE_X2]),
    .cluster_row         (run_row[PLANE_X2]),
    .cluster_size        (run_size[PLANE_X2]),
    .mapped_valid        (cluster_valid[PLANE_X2]),
    .mapped_x            (cluster_x[PLANE_X2]),
    .mapped_y            (cluster_y[PLANE_X2]),
    .mapped_size         (cluster_size[PLANE_X2])
  );

  // plane x3
  tsf_event_builder u_builder_x3 (
    .clk             (core_clk),
    .reset           (core_reset),
    .scan_en         (scan_en),
    .hit_valid       (hit_valid[PLANE_X3]),
    .hit_data        (hit_data[PLANE_X3]),
    .slice_index     (slice_index),
    .switch_window   (switch_window),
    .lookup_slot     (lookup_slot[PLANE_X3]),
    .lookup_free     (lookup_free[PLANE_X3]),
    .lookup_joinable (lookup_joinable[PLANE_X3]),
    .lookup_active   (lookup_active[PLANE_X3]),
    .lookup_late     (lookup_late[PLANE_X3]),
    .lookup_done     (lookup_done[PLANE_X3]),
    .open_valid      (open_valid[PLANE_X3]),
    .open_slot       (open_slot[PLANE_X3]),
    .open_event      (open_event[PLANE_X3]),
    .trailer_valid   (trailer_valid[PLANE_X3]),
    .trailer_slot    (trailer_slot[PLANE_X3]),
    .mark_valid      (mark_valid[PLANE_X3]),
    .mark_slot       (mark_slot[PLANE_X3]),
    .packet_taking   (packet_taking[PLANE_X3]),
    .packet_slot     (packet_slot[PLANE_X3]),
    .word_flags      (builder_flags[PLANE_X3]),
    .closed_valid    (closed_valid),
    .closed_slot     (closed_slot),
    .freed_slots     (freed_slots),
    .read_slot       (head_slot),
    .read_count      (plane_count[PLANE_X3]),
    .write_enable    (write_enable[PLANE_X3]),
    .write_address   (write_address[PLANE_X3]),
    .write_data      (write_data[PLANE_X3])
  );

  tsf_event_buffer u_buffer_x3 (
    .clk           (core_clk),
    .scan_en       (scan_en),
    .write_enable  (write_enable[PLANE_X3]),
    .write_address (write_address[PLANE_X3]),
    .write_data    (write_data[PLANE_X3]),
    .read_enable   (read_enable[PLANE_X3]),
    .read_address  (read_address),
    .read_data     (read_data[PLANE_X3])
  );

  tsf_clusterer u_clusterer_x3 (
    .clk                 (core_clk),
    .reset               (core_reset),
    .hit_valid           (readout_valid[PLANE_X3]),
    .hit_last            (readout_last[PLANE_X3]),
    .hit_data            (readout_data[PLANE_X3]),
    .cluster_valid       (run_valid[PLANE_X3]),
    .cluster_chip_row    (run_chip_row[PLANE_X3]),
    .cluster_chip_column (run_chip_column[PLANE_X3]),
    .cluster_column      (run_column[PLANE_X3]),
    .cluster_row         (run_row[PLANE_X3]),
    .cluster_size        (run_size[PLANE_X3])
  );

  tsf_mapper u_mapper_x3 (
    .clk                 (core_clk),
    .reset               (core_reset),
    .offset_x            (offset_x[PLANE_X3]),
    .offset_y            (offset_y[PLANE_X3]),
    .cluster_valid       (run_valid[PLANE_X3]),
    .cluster_chip_row    (run_chip_row[PLANE_X3]),
    .cluster_chip_column (run_chip_column[PLANE_X3]),
    .cluster_column      (run_column[PLANE_X3]),
    .cluster_row         (run_row[PLANE_X3]),
    .cluster_size        (run_size[PLANE_X3]),
    .mapped_valid        (cluster_valid[PLANE_X3]),
    .mapped_x            (cluster_x[PLANE_X3]),
    .mapped_y            (cluster_y[PLANE_X3]),
    .mapped_size         (cluster_size[PLANE_X3])
  );

  // close control and readout
  tsf_close_control u_close (
    .clk             (core_clk),
    .reset           (core_reset),
    .scan_en         (scan_en),
    .slice_index     (slice_index),
    .timeout         ({3'b000, timeout}),
    .caps_fast       (caps_fast),
    .caps_slow       (caps_slow),
    .mode_slow       (mode_slow),
    .now             (now),
    .lookup_slot     (lookup_slot),
    .lookup_free     (lookup_free),
    .lookup_joinable (lookup_joinable),
    .lookup_active   (lookup_active),
    .lookup_late     (lookup_late),
    .lookup_done     (lookup_done),
    .open_valid      (open_valid),
    .open_slot       (open_slot),
    .open_event      (open_event),
    .trailer_valid   (trailer_valid),
    .trailer_slot    (trailer_slot),
    .mark_valid      (mark_valid),
    .mark_slot       (mark_slot),
    .packet_taking   (packet_taking),
    .packet_slot     (packet_slot),
    .builder_flags   (builder_flags),
    .closed_valid    (closed_valid),
    .closed_slot     (closed_slot),
    .freed_slots     (freed_slots),
    .head_ready      (head_ready),
    .head_slot       (head_slot),
    .grant           (grant),
    .release_valid   (release_valid),
    .release_slot    (release_slot),
    .load_tag        (load_tag),
    .word_flags      (word_flags)
  );

  tsf_readout u_readout (
    .clk           (core_clk),
    .reset         (core_reset),
    .head_ready    (head_ready),
    .head_slot     (head_slot),
    .grant         (grant),
    .release_valid (release_valid),
    .release_slot  (release_slot),
    .plane_count   (plane_count),
    .bank_claim_ok (bank_claim_ok),
    .load_start    (load_start),
    .load_bank     (load_bank),
    .load_done     (load_done),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data),
    .hit_valid     (readout_valid),
    .hit_last      (readout_last),
    .hit_data      (readout_data)
  );

  // search and output
  tsf_search_engine #(
    .ARRAY_DEPTH (ARRAY_DEPTH)
  ) u_search (
    .clk             (core_clk),
    .reset           (core_reset),
    .scan_en         (scan_en),
    .now             (now),
    .load_start      (load_start),
    .load_bank       (load_bank),
    .load_tag        (load_tag),
    .cluster_valid   (cluster_valid),
    .cluster_x       (cluster_x),
    .cluster_y       (cluster_y),
    .cluster_size    (cluster_size),
    .load_done       (load_done),
    .win_pair_x      (win_pair_x),
    .win_pair_y      (win_pair_y),
    .win_y3_x        (win_y3_x),
    .win_y3_y        (win_y3_y),
    .win_x_x         (win_x_x),
    .win_x_y         (win_x_y),
    .seed_inner_x_lo (seed_inner_x_lo),
    .seed_inner_x_hi (seed_inner_x_hi),
    .seed_inner_y_lo (seed_inner_y_lo),
    .seed_inner_y_hi (seed_inner_y_hi),
    .seed_outer_x_lo (seed_outer_x_lo),
    .seed_outer_x_hi (seed_outer_x_hi),
    .seed_outer_y_lo (seed_outer_y_lo),
    .seed_outer_y_hi (seed_outer_y_hi),
    .bank_claim_ok   (bank_claim_ok),
    .pair_keep       (pair_keep),
    .pair_event      (pair_event),
    .pair_seed_x     (pair_seed_x),
    .pair_seed_y     (pair_seed_y),
    .pair_seed_size  (pair_seed_size),
    .pair_hit_x      (pair_hit_x),
    .pair_hit_y      (pair_hit_y),
    .pair_hit_size   (pair_hit_size),
    .pair_planes     (pair_planes),
    .event_end       (event_end),
    .event_stamp     (event_stamp),
    .event_flags     (event_flags)
  );

  tsf_formatter u_formatter (
    .clk            (core_clk),
    .reset          (core_reset),
    .pair_keep      (pair_keep),
    .pair_event     (pair_event),
    .pair_seed_x    (pair_seed_x),
    .pair_seed_y    (pair_seed_y),
    .pair_seed_size (pair_seed_size),
    .pair_hit_x     (pair_hit_x),
    .pair_hit_y     (pair_hit_y),
    .pair_hit_size  (pair_hit_size),
    .pair_planes    (pair_planes),
    .event_end      (event_end),
    .event_stamp    (event_stamp),
    .event_flags    (event_flags),
    .record_valid   (record_valid),
    .record_data    (record_data),
    .record_end     (record_end),
    .record_stamp   (record_stamp),
    .record_flags   (record_flags)
  );

  tsf_output_buffer u_output (
    .clk          (core_clk),
    .reset        (core_reset),
    .scan_en      (scan_en),
    .now          (now),
    .record_valid (record_valid),
    .record_data  (record_data),
    .record_end   (record_end),
    .record_stamp (record_stamp),
    .record_flags (record_flags),
    .word_flags   (word_flags),
    .err_mask     (err_mask),
    .seg_valid    (seg_valid),
    .seg_data     (seg_data),
    .err_flags    (err_flags),
    .port_flags   (port_flags)
  );

endmodule
