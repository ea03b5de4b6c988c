// Seed queue of one bank
// Seeds are written at the tail while the bank loads and leave from entry 0 while the bank is searched. The window
// bounds of the next head are registered beside it every cycle, so that a seed cycle only compares. Loading and
// searching of one bank never overlap, and a plane never has more than 16 clusters, so neither a write to a full
// queue nor a write during a pop can occur. Every entry has a clock gate of its own, which opens on reset, on a
// write to that entry and on a pop without a write, when all entries shift down.
module tsf_seed_queue #(
  parameter int DEPTH = 16
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        clear,
  input  logic        offer,
  input  logic        write,
  input  logic [25:0] data_in,
  input  logic        pop,
  input  logic [11:0] window_x,
  input  logic [11:0] window_y,
  output logic [25:0] head,
  output logic [12:0] head_low_x,
  output logic [12:0] head_limit_x,
  output logic [12:0] head_low_y,
  output logic [12:0] head_limit_y,
  output logic        empty_next
);

  localparam int INDEX_BITS = $clog2(DEPTH);

  logic [DEPTH-1:0][25:0] entries;
  logic [DEPTH-1:0][25:0] shifted;
  logic [INDEX_BITS-1:0]  tail;
  logic [INDEX_BITS:0]    count;
  logic [INDEX_BITS:0]    count_next;
  logic [23:0]            position_next;
  logic [12:0]            low_x_next;
  logic [12:0]            limit_x_next;
  logic [12:0]            low_y_next;
  logic [12:0]            limit_y_next;

  always_comb begin
    if (clear) begin
      count_next = '0;
    end else if (write) begin
      count_next = count + 1'b1;
    end else if (pop) begin
      count_next = count - 1'b1;
    end else begin
      count_next = count;
    end
  end

  // written so that the late write term comes last
  assign empty_next = clear | (~write & ((count == '0) | (pop & (count == 1))));

  // The head bounds follow any cluster offered to an empty queue, seed or not, to keep the seed region test out of
  // this path; bounds of a cluster that was not written are never used, because the queue stays empty.
  always_comb begin
    if (offer && (count == '0)) begin
      position_next = data_in[25:2];
    end else if (pop) begin
      position_next = entries[1][25:2];
    end else begin
      position_next = entries[0][25:2];
    end
  end

  tsf_window_bounds #(
    .CENTER_BITS (13)
  ) u_bounds_x (
    .center    ({1'b0, position_next[23:12]}),
    .window    (window_x),
    .low       (low_x_next),
    .limit     (limit_x_next)
  );

  tsf_window_bounds #(
    .CENTER_BITS (13)
  ) u_bounds_y (
    .center    ({1'b0, position_next[11:0]}),
    .window    (window_y),
    .low       (low_y_next),
    .limit     (limit_y_next)
  );

  assign head = entries[0];

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= '0;
      head_low_x <= '0;
      head_limit_x <= '0;
      head_low_y <= '0;
      head_limit_y <= '0;
    end else begin
      count <= count_next;
      head_low_x <= low_x_next;
      head_limit_x <= limit_x_next;
      head_low_y <= low_y_next;
      head_limit_y <= limit_y_next;
    end
  end

  // entries, one gate and one register each
  assign tail = count[INDEX_BITS-1:0];
  assign shifted = {26'(0), entries[DEPTH-1:1]};

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic [25:0] entry;
    logic        gate_enable;
    logic        gated_clk;

    assign gate_enable = reset | (write & (tail == INDEX_BITS'(index))) | (pop & ~write);

    tsf_clock_gate u_gate (
      .clk         (clk),
      .enable      (gate_enable),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (reset) begin
        entry <= '0;
      end else if (write) begin
        if (tail == INDEX_BITS'(index)) begin
          entry <= data_in;
        end
      end else if (pop) begin
        entry <= shifted[index];
      end
    end

    assign entries[index] = entry;
  end

endmodule
