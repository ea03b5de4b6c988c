// Clock mux without the stop between sources: the mode request selects the source at once, which cuts the
// phase in progress short. The mode-switch check must fail on the RTL with this module in place.
module tsf_clock_mux (
  input  logic clk_bx3,
  input  logic clk_bx2,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic rst_n,
  input  logic mode_request,
  output logic core_clk,
  output logic mode_state
);

  logic gated_bx3;
  logic gated_bx2;
  logic gated_scan;

  assign mode_state = mode_request;
  assign gated_bx3 = clk_bx3 & !mode_request & !test_mode;
  assign gated_bx2 = clk_bx2 & mode_request & !test_mode;
  assign gated_scan = scan_clk & test_mode;

  sg13g2_or3_2 u_root_or (
    .A (gated_bx3),
    .B (gated_bx2),
    .C (gated_scan),
    .X (core_clk)
  );

endmodule
