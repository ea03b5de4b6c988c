// Comparator array of one plane and one bank
// Clusters shift in at entry 0 through the array's own clock gate, so the oldest valid entry has the highest index.
// The valid bits run on the free clock: they are cleared before a bank is loaded, whether or not a cluster follows.
module tsf_comparator_array #(
  parameter int DEPTH = 10,
  parameter int WIDTH = 24
) (
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        scan_en,
  input  logic                        clear,
  input  logic                        load,
  input  logic [WIDTH-1:0]            data_in,
  output logic [DEPTH-1:0][WIDTH-1:0] entries,
  output logic [DEPTH-1:0]            valid,
  output logic                        overflow
);

  logic take;
  logic gate_enable;
  logic gated_clk;

  assign take = load & ~valid[DEPTH-1];
  assign overflow = load & valid[DEPTH-1];

  // The gate also opens during reset, so that the entries take their reset value
  assign gate_enable = take | reset;

  tsf_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      entries <= '0;
    end else begin
      entries <= {entries[DEPTH-2:0], data_in};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
    end else if (clear) begin
      valid <= '0;
    end else if (take) begin
      valid <= {valid[DEPTH-2:0], 1'b1};
    end
  end

endmodule
