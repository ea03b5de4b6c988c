// Glitch-free selection of clk_bx3, clk_bx2 or scan_clk onto core_clk. Each source has its own clock gate,
// enabled by the mode request synchronized in that source's domain and only once the other source's enable,
// synchronized back, shows it off. The gates hold their outputs low while disabled, so core_clk rests low
// between the last pulse of the old source and the first pulse of the new one.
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

  logic reset_bx3;
  logic reset_bx2;
  logic request_bx3;
  logic request_bx2;
  logic enable_bx3;
  logic enable_bx2;
  logic slow_on_bx3;
  logic fast_on_bx2;
  logic gated_bx3;
  logic gated_bx2;
  logic gated_scan;

  // domain resets
  tsf_reset_sync u_reset_bx3 (
    .clk           (clk_bx3),
    .reset_n_async (rst_n),
    .reset         (reset_bx3)
  );

  tsf_reset_sync u_reset_bx2 (
    .clk           (clk_bx2),
    .reset_n_async (rst_n),
    .reset         (reset_bx2)
  );

  // request into each domain
  tsf_sync u_request_bx3 (
    .clk   (clk_bx3),
    .reset (reset_bx3),
    .d     (mode_request),
    .q     (request_bx3)
  );

  tsf_sync u_request_bx2 (
    .clk   (clk_bx2),
    .reset (reset_bx2),
    .d     (mode_request),
    .q     (request_bx2)
  );

  // The interlock synchronizers have no reset, so that a reset taken in slow mode still waits for the
  // slow gate to close before the fast gate opens.
  tsf_sync u_slow_on_bx3 (
    .clk   (clk_bx3),
    .reset (1'b0),
    .d     (enable_bx2),
    .q     (slow_on_bx3)
  );

  tsf_sync u_fast_on_bx2 (
    .clk   (clk_bx2),
    .reset (1'b0),
    .d     (enable_bx3),
    .q     (fast_on_bx2)
  );

  // Fast enable has no reset value of its own: the request synchronizer resets to fast, and the enable
  // follows once the slow side is off.
  always_ff @(posedge clk_bx3) begin
    enable_bx3 <= !request_bx3 && !slow_on_bx3 && !test_mode;
  end

  always_ff @(posedge clk_bx2) begin
    if (reset_bx2) begin
      enable_bx2 <= 1'b0;
    end else begin
      enable_bx2 <= request_bx2 && !fast_on_bx2 && !test_mode;
    end
  end

  assign mode_state = enable_bx2;

  // source gates
  tsf_clock_gate u_gate_bx3 (
    .clk         (clk_bx3),
    .enable      (enable_bx3 && !test_mode),
    .test_enable (1'b0),
    .gated_clk   (gated_bx3)
  );

  tsf_clock_gate u_gate_bx2 (
    .clk         (clk_bx2),
    .enable      (enable_bx2 && !test_mode),
    .test_enable (1'b0),
    .gated_clk   (gated_bx2)
  );

  tsf_clock_gate u_gate_scan (
    .clk         (scan_clk),
    .enable      (test_mode),
    .test_enable (1'b0),
    .gated_clk   (gated_scan)
  );

  // clock root
  sg13g2_or3_2 u_root_or (
    .A (gated_bx3),
    .B (gated_bx2),
    .C (gated_scan),
    .X (core_clk)
  );

endmodule
