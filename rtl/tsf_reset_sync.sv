// Reset synchronizer
module tsf_reset_sync (
  input  logic clk,
  input  logic reset_n_async,
  output logic reset
);

  logic [1:0] stage;

  always_ff @(posedge clk or negedge reset_n_async) begin
    if (!reset_n_async) begin
      stage <= 2'b11;
    end else begin
      stage <= {stage[0], 1'b0};
    end
  end

  assign reset = stage[1];

endmodule
