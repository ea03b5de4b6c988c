// Reset synchronizer whose output never rises, so no synchronously reset register is ever cleared. The reset-x
// check must fail on the RTL with this module in place.
module tsf_reset_sync (
  input  logic clk,
  input  logic reset_n_async,
  output logic reset
);

  assign reset = 1'b0;

endmodule
