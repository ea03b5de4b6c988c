// Register map in the core domain and the core side of the APB crossing. A request from the APB side is
// taken at one core edge, which writes or reads the register and raises the acknowledge. Read data and
// error stay in their registers until the next take, and the acknowledge until the request has gone low,
// in reset too. The mode request follows MODE only while no switch is in progress, so the clock mux always
// finishes one switch before it sees the next. The offset tables have a clock gate for each plane and axis,
// the other settings share one and the read data has one. Every gate opens on a taken request, and the
// settings' gates in reset too: an enable must come from core registers alone, because the address and
// direction are held APB signals that a gate's latch would sample while they change.
module tsf_config
  import tsf_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,

  // crossing from the APB side
  input  logic                   reg_request,
  input  logic                   reg_write,
  input  logic [9:0]             reg_address,
  input  logic [31:0]            reg_wdata,
  output logic                   reg_acknowledge,
  output logic [31:0]            reg_rdata,
  output logic                   reg_error,
  input  logic                   reg_blocked,

  // clock mux
  input  logic                   mode_state,
  output logic                   mode_request,
  output logic                   mode_slow,
  output logic                   switch_window,

  // flags for the sticky status
  input  logic [7:0]             port_flags,

  // settings
  output logic [2:0]             slice_index,
  output logic [8:0]             timeout,
  output logic [7:0]             err_mask,
  output logic [9:0]             caps_fast,
  output logic [9:0]             caps_slow,
  output logic [11:0]            win_pair_x,
  output logic [11:0]            win_pair_y,
  output logic [11:0]            win_y3_x,
  output logic [11:0]            win_y3_y,
  output logic [11:0]            win_x_x,
  output logic [11:0]            win_x_y,
  output logic [11:0]            seed_inner_x_lo,
  output logic [11:0]            seed_inner_x_hi,
  output logic [11:0]            seed_inner_y_lo,
  output logic [11:0]            seed_inner_y_hi,
  output logic [11:0]            seed_outer_x_lo,
  output logic [11:0]            seed_outer_x_hi,
  output logic [11:0]            seed_outer_y_lo,
  output logic [11:0]            seed_outer_y_hi,
  output logic [5:0][15:0][11:0] offset_x,
  output logic [5:0][15:0][11:0] offset_y
);

  localparam logic [9:0] WORD_ID = ADDR_ID[11:2];
  localparam logic [9:0] WORD_MODE = ADDR_MODE[11:2];
  localparam logic [9:0] WORD_STATUS = ADDR_STATUS[11:2];
  localparam logic [9:0] WORD_SLICE = ADDR_SLICE[11:2];
  localparam logic [9:0] WORD_TIMEOUT = ADDR_TIMEOUT[11:2];
  localparam logic [9:0] WORD_ERR_MASK = ADDR_ERR_MASK[11:2];
  localparam logic [9:0] WORD_ERR_STATUS = ADDR_ERR_STATUS[11:2];
  localparam logic [9:0] WORD_WIN_PAIR = ADDR_WIN_PAIR[11:2];
  localparam logic [9:0] WORD_WIN_Y3 = ADDR_WIN_Y3[11:2];
  localparam logic [9:0] WORD_WIN_X = ADDR_WIN_X[11:2];
  localparam logic [9:0] WORD_SEED_INNER_X = ADDR_SEED_INNER_X[11:2];
  localparam logic [9:0] WORD_SEED_INNER_Y = ADDR_SEED_INNER_Y[11:2];
  localparam logic [9:0] WORD_SEED_OUTER_X = ADDR_SEED_OUTER_X[11:2];
  localparam logic [9:0] WORD_SEED_OUTER_Y = ADDR_SEED_OUTER_Y[11:2];
  localparam logic [9:0] WORD_CAPS_FAST = ADDR_CAPS_FAST[11:2];
  localparam logic [9:0] WORD_CAPS_SLOW = ADDR_CAPS_SLOW[11:2];
  localparam logic [9:0] WORD_OFFSET_BASE = ADDR_OFFSET_BASE[11:2];

  logic request_sync;
  logic request_stale;
  logic blocked_sync;
  logic blocked_seen;
  logic take;
  logic take_write;
  logic offset_hit;
  logic offset_is_y;
  logic [2:0] offset_plane;
  logic [3:0] offset_index;
  logic mapped;
  logic [31:0] read_value;
  logic read_gate_enable;
  logic read_clk;
  logic settings_gate_enable;
  logic settings_clk;
  logic [1:0][5:0][15:0][11:0] offset_table;

  logic mode_register;
  logic [7:0] err_status;
  logic [4:0] window_count;
  logic mode_next;

  // Request crossing. The synchronizer runs through reset, because the acknowledge follows it there.
  tsf_sync u_request_sync (
    .clk   (clk),
    .reset (1'b0),
    .d     (reg_request),
    .q     (request_sync)
  );

  // A request that is high when the reset ends is not taken until it has gone low
  always_ff @(posedge clk) begin
    if (reset) begin
      request_stale <= 1'b1;
    end else if (!request_sync) begin
      request_stale <= 1'b0;
    end
  end

  // The APB side learns of rst_n through a synchronizer, so it may raise a request after rst_n fell and
  // answer it with an error later. A short reset can be over before that request arrives. After each reset
  // we therefore take requests only once the APB side's core-in-reset flag has been seen high and low again,
  // by which time it has withdrawn any such request.
  tsf_sync u_blocked_sync (
    .clk   (clk),
    .reset (reset),
    .d     (reg_blocked),
    .q     (blocked_sync)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      blocked_seen <= 1'b0;
    end else if (blocked_sync) begin
      blocked_seen <= 1'b1;
    end
  end

  assign take = !reset && request_sync && !request_stale && !reg_acknowledge && blocked_seen && !blocked_sync;
  assign take_write = take && reg_write;

  // address decode
  assign offset_hit = (reg_address[9:8] == 2'b00) && (reg_address >= WORD_OFFSET_BASE);
  assign offset_plane = reg_address[7:5] - 3'd2;
  assign offset_is_y = reg_address[4];
  assign offset_index = reg_address[3:0];

  always_comb begin
    mapped = 1'b1;
    read_value = '0;
    if (offset_hit) begin
      for (int plane = 0; plane < 6; plane++) begin
        if (offset_plane == 3'(plane)) begin
          read_value[11:0] = offset_is_y ? offset_y[plane][offset_index] : offset_x[plane][offset_index];
        end
      end
    end else begin
      case (reg_address)
        WORD_ID: read_value = ID_VALUE;
        WORD_MODE: read_value[0] = mode_register;
        WORD_STATUS: read_value[1:0] = {switch_window, mode_slow};
        WORD_SLICE: read_value[2:0] = slice_index;
        WORD_TIMEOUT: read_value[8:0] = timeout;
        WORD_ERR_MASK: read_value[7:0] = err_mask;
        WORD_ERR_STATUS: read_value[7:0] = err_status;
        WORD_WIN_PAIR: read_value = {4'd0, win_pair_y, 4'd0, win_pair_x};
        WORD_WIN_Y3: read_value = {4'd0, win_y3_y, 4'd0, win_y3_x};
        WORD_WIN_X: read_value = {4'd0, win_x_y, 4'd0, win_x_x};
        WORD_SEED_INNER_X: read_value = {4'd0, seed_inner_x_hi, 4'd0, seed_inner_x_lo};
        WORD_SEED_INNER_Y: read_value = {4'd0, seed_inner_y_hi, 4'd0, seed_inner_y_lo};
        WORD_SEED_OUTER_X: read_value = {4'd0, seed_outer_x_hi, 4'd0, seed_outer_x_lo};
        WORD_SEED_OUTER_Y: read_value = {4'd0, seed_outer_y_hi, 4'd0, seed_outer_y_lo};
        WORD_CAPS_FAST: read_value = {19'd0, caps_fast[9:5], 3'd0, caps_fast[4:0]};
        WORD_CAPS_SLOW: read_value = {19'd0, caps_slow[9:5], 3'd0, caps_slow[4:0]};
        default: mapped = 1'b0;
      endcase
    end
  end

  // Acknowledge, error and read data have no reset: a reset that falls while the acknowledge crosses must
  // not change what the APB side is about to take.
  always_ff @(posedge clk) begin
    if (take) begin
      reg_acknowledge <= 1'b1;
      reg_error <= !mapped;
    end else if (!request_sync) begin
      reg_acknowledge <= 1'b0;
    end
  end

  // held read data
  assign read_gate_enable = take;

  tsf_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (take) begin
      reg_rdata <= (reg_write || !mapped) ? '0 : read_value;
    end
  end

  // plain settings
  assign settings_gate_enable = take | reset;

  tsf_clock_gate u_settings_gate (
    .clk         (clk),
    .enable      (settings_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    if (reset) begin
      slice_index <= '0;
      timeout <= TIMEOUT_RESET;
      err_mask <= '0;
      caps_fast <= CAPS_FAST_RESET;
      caps_slow <= CAPS_SLOW_RESET;
      win_pair_x <= '0;
      win_pair_y <= '0;
      win_y3_x <= '0;
      win_y3_y <= '0;
      win_x_x <= '0;
      win_x_y <= '0;
      seed_inner_x_lo <= '0;
      seed_inner_x_hi <= '0;
      seed_inner_y_lo <= '0;
      seed_inner_y_hi <= '0;
      seed_outer_x_lo <= '0;
      seed_outer_x_hi <= '0;
      seed_outer_y_lo <= '0;
      seed_outer_y_hi <= '0;
    end else if (take_write) begin
      case (reg_address)
        WORD_SLICE: slice_index <= reg_wdata[2:0];
        WORD_TIMEOUT: timeout <= reg_wdata[8:0];
        WORD_ERR_MASK: err_mask <= reg_wdata[7:0];
        WORD_CAPS_FAST: caps_fast <= {reg_wdata[12:8], reg_wdata[4:0]};
        WORD_CAPS_SLOW: caps_slow <= {reg_wdata[12:8], reg_wdata[4:0]};
        WORD_WIN_PAIR: begin
          win_pair_x <= reg_wdata[11:0];
          win_pair_y <= reg_wdata[27:16];
        end
        WORD_WIN_Y3: begin
          win_y3_x <= reg_wdata[11:0];
          win_y3_y <= reg_wdata[27:16];
        end
        WORD_WIN_X: begin
          win_x_x <= reg_wdata[11:0];
          win_x_y <= reg_wdata[27:16];
        end
        WORD_SEED_INNER_X: begin
          seed_inner_x_lo <= reg_wdata[11:0];
          seed_inner_x_hi <= reg_wdata[27:16];
        end
        WORD_SEED_INNER_Y: begin
          seed_inner_y_lo <= reg_wdata[11:0];
          seed_inner_y_hi <= reg_wdata[27:16];
        end
        WORD_SEED_OUTER_X: begin
          seed_outer_x_lo <= reg_wdata[11:0];
          seed_outer_x_hi <= reg_wdata[27:16];
        end
        WORD_SEED_OUTER_Y: begin
          seed_outer_y_lo <= reg_wdata[11:0];
          seed_outer_y_hi <= reg_wdata[27:16];
        end
        default: ;
      endcase
    end
  end

  // offset tables, axis 0 is x and axis 1 is y
  for (genvar axis = 0; axis < 2; axis++) begin : g_axis
    for (genvar plane = 0; plane < 6; plane++) begin : g_plane
      logic table_write;
      logic gate_enable;
      logic table_clk;
      logic [15:0][11:0] entries;

      assign table_write = take_write && offset_hit && offset_plane == 3'(plane) && offset_is_y == 1'(axis);
      assign gate_enable = take | reset;

      tsf_clock_gate u_gate (
        .clk         (clk),
        .enable      (gate_enable),
        .test_enable (scan_en),
        .gated_clk   (table_clk)
      );

      always_ff @(posedge table_clk) begin
        if (reset) begin
          entries <= '0;
        end else if (table_write) begin
          entries[offset_index] <= reg_wdata[11:0];
        end
      end

      assign offset_table[axis][plane] = entries;
    end
  end

  assign offset_x = offset_table[0];
  assign offset_y = offset_table[1];

  // sticky error status, a new cause wins over a clear; from release 1.1 a cause counts only where its flag
  // is unmasked, with the mask as it stands at the edge at which the flag would reach the port
  always_ff @(posedge clk) begin
    if (reset) begin
      err_status <= '0;
    end else if (take_write && reg_address == WORD_ERR_STATUS) begin
      err_status <= (err_status & ~reg_wdata[7:0]) | (port_flags & ~err_mask);
    end else begin
      err_status <= err_status | (port_flags & ~err_mask);
    end
  end

  // mode in use
  tsf_sync u_mode_sync (
    .clk   (clk),
    .reset (reset),
    .d     (mode_state),
    .q     (mode_slow)
  );

  // mode request and switch window
  always_comb begin
    mode_next = mode_register;
    if (take_write && reg_address == WORD_MODE) begin
      mode_next = reg_wdata[0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      mode_register <= 1'b0;
    end else begin
      mode_register <= mode_next;
    end
  end

  // A MODE write that arrives while a window is open is held in MODE and passed on when the window closes,
  // which opens the next window at that edge.
  always_ff @(posedge clk) begin
    if (reset) begin
      mode_request <= 1'b0;
      switch_window <= 1'b0;
      window_count <= '0;
    end else if (!switch_window) begin
      if (mode_next != mode_request) begin
        mode_request <= mode_next;
        switch_window <= 1'b1;
        window_count <= 5'(WINDOW_TAIL);
      end
    end else if (mode_slow != mode_request) begin
      window_count <= 5'(WINDOW_TAIL);
    end else if (window_count == 5'd1) begin
      switch_window <= 1'b0;
      window_count <= '0;
    end else begin
      window_count <= window_count - 5'd1;
    end
  end

endmodule
