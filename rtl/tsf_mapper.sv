// Chip, column and row to plane coordinates for one plane
module tsf_mapper
  import tsf_pkg::*;
(
  input  logic clk,
  input  logic reset,

  // offsets of this plane by chip column and chip row
  input  logic [15:0][COORD_BITS-1:0] offset_x,
  input  logic [15:0][COORD_BITS-1:0] offset_y,

  input  logic cluster_valid,
  input  logic [3:0] cluster_chip_row,
  input  logic [3:0] cluster_chip_column,
  input  logic [7:0] cluster_column,
  input  logic [3:0] cluster_row,
  input  logic [1:0] cluster_size,

  output logic mapped_valid,
  output logic [COORD_BITS-1:0] mapped_x,
  output logic [COORD_BITS-1:0] mapped_y,
  output logic [1:0] mapped_size
);

  always_ff @(posedge clk) begin
    if (reset) begin
      mapped_valid <= 1'b0;
      mapped_x <= '0;
      mapped_y <= '0;
      mapped_size <= '0;
    end else begin
      mapped_valid <= cluster_valid;
      if (cluster_valid) begin
        mapped_x <= offset_x[cluster_chip_column] + COORD_BITS'(cluster_column);
        mapped_y <= offset_y[cluster_chip_row] + COORD_BITS'(cluster_row);
        mapped_size <= cluster_size;
      end
    end
  end

endmodule
