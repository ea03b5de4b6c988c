// Column-run clusterer of one plane
//
// We hold one run of hits with the same chip and pixel column and rows rising by one. A hit that does not extend
// the run sends it out and starts a new one; the run that holds the plane's last hit of the event leaves one cycle
// after that hit, so runs never join across events. A cluster carries the middle row, rounded down, and the run
// length less one, at most 3.
module tsf_clusterer (
  input  logic clk,
  input  logic reset,

  input  logic hit_valid,
  input  logic hit_last,
  input  logic [19:0] hit_data,

  output logic cluster_valid,
  output logic [3:0] cluster_chip_row,
  output logic [3:0] cluster_chip_column,
  output logic [7:0] cluster_column,
  output logic [3:0] cluster_row,
  output logic [1:0] cluster_size
);

  logic run_valid;
  logic run_ending;
  logic [7:0] run_chip;
  logic [7:0] run_column;
  logic [3:0] run_first;
  logic [3:0] run_last;

  logic [7:0] hit_chip;
  logic [7:0] hit_column;
  logic [3:0] hit_row;
  logic extend;
  logic emit;
  logic [4:0] row_sum;
  logic [4:0] row_middle;
  logic [3:0] run_span;

  // hit fields: chip row, chip column, pixel column, pixel row
  assign hit_chip = hit_data[19:12];
  assign hit_column = hit_data[11:4];
  assign hit_row = hit_data[3:0];

  assign extend = hit_valid && run_valid && !run_ending && hit_chip == run_chip && hit_column == run_column
      && {1'b0, hit_row} == {1'b0, run_last} + 5'd1;
  assign emit = run_valid && (run_ending || (hit_valid && !extend));

  // run
  always_ff @(posedge clk) begin
    if (reset) begin
      run_valid <= 1'b0;
      run_ending <= 1'b0;
      run_chip <= '0;
      run_column <= '0;
      run_first <= '0;
      run_last <= '0;
    end else if (hit_valid) begin
      run_valid <= 1'b1;
      run_ending <= hit_last;
      run_last <= hit_row;
      if (!extend) begin
        run_chip <= hit_chip;
        run_column <= hit_column;
        run_first <= hit_row;
      end
    end else if (emit) begin
      run_valid <= 1'b0;
      run_ending <= 1'b0;
    end
  end

  // cluster
  assign row_sum = {1'b0, run_first} + {1'b0, run_last};
  assign row_middle = row_sum >> 1;
  assign run_span = run_last - run_first;

  always_ff @(posedge clk) begin
    if (reset) begin
      cluster_valid <= 1'b0;
      cluster_chip_row <= '0;
      cluster_chip_column <= '0;
      cluster_column <= '0;
      cluster_row <= '0;
      cluster_size <= '0;
    end else begin
      cluster_valid <= emit;
      if (emit) begin
        cluster_chip_row <= run_chip[7:4];
        cluster_chip_column <= run_chip[3:0];
        cluster_column <= run_column;
        cluster_row <= row_middle[3:0];
        cluster_size <= run_span > 4'd3 ? 2'd3 : run_span[1:0];
      end
    end
  end

endmodule
