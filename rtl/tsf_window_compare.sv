// Window match of one array entry against registered bounds, both coordinates
module tsf_window_compare (
  input  logic [11:0] entry_x,
  input  logic [11:0] entry_y,
  input  logic [12:0] low_x,
  input  logic [12:0] limit_x,
  input  logic [12:0] low_y,
  input  logic [12:0] limit_y,
  output logic        match
);

  assign match = ({1'b0, entry_x} >= low_x) && ({1'b0, entry_x} < limit_x) &&
                 ({1'b0, entry_y} >= low_y) && ({1'b0, entry_y} < limit_y);

endmodule
