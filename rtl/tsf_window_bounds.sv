// Window bounds of one coordinate around a center point, clamped to the 12-bit entry range
// The upper bound is exclusive, so an entry e matches when low <= e < limit; both bounds then fit 13 bits.
module tsf_window_bounds #(
  parameter int CENTER_BITS = 14
) (
  input  logic signed [CENTER_BITS-1:0] center,
  input  logic        [11:0]               window,
  output logic        [12:0]               low,
  output logic        [12:0]               limit
);

  localparam int SUM_BITS = CENTER_BITS + 2;
  localparam logic signed [SUM_BITS-1:0] RANGE = SUM_BITS'(4096);

  logic signed [SUM_BITS-1:0] window_wide;
  logic signed [SUM_BITS-1:0] low_wide;
  logic signed [SUM_BITS-1:0] limit_wide;

  assign window_wide = SUM_BITS'(signed'({1'b0, window}));
  assign low_wide = SUM_BITS'(center) - window_wide;
  assign limit_wide = SUM_BITS'(center) + window_wide + SUM_BITS'(1);

  // Values at or above 4096 all mean "no limit", so the test looks at the high bits alone
  function automatic logic [12:0] clamp(input logic signed [SUM_BITS-1:0] value);
    if (value[SUM_BITS-1]) begin
      clamp = '0;
    end else if (|value[SUM_BITS-2:12]) begin
      clamp = 13'(RANGE);
    end else begin
      clamp = value[12:0];
    end
  endfunction

  assign low = clamp(low_wide);
  assign limit = clamp(limit_wide);

endmodule
