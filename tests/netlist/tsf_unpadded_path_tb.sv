// Unpadded close-to-output path of the RTL under the top-level testbench's sustained fast workload
`timescale 1ns/1ps

module tsf_unpadded_path_tb;

  localparam int LATENCY = 72;
  localparam int WRITE_TO_PORT = 3;

  tsf_slice_tb bench ();

  // The close edge C of an event is its first record's port edge less the latency, which the testbench checks
  // to be exactly 72 for every event. Its last record could leave three edges after the output memories take
  // it, so the unpadded path is that write edge plus three, less C.
  int edge_count = 0;
  int last_write [int];
  int first_port_edge [int];
  bit in_event = 1'b0;
  int events = 0;
  int shortest = 1000;
  int longest = -1000;
  int longest_event = -1;
  real longest_close_ns = -1.0;
  real edge_ns [int];

  always @(posedge bench.dut.u_clock_mux.u_root_or.X) begin
    int number;
    edge_count++;
    edge_ns[edge_count] = $realtime;

    if (bench.dut.u_output.write_enable === 1'b1)
      last_write[int'(bench.dut.u_output.write_data[63:56])] = edge_count;

    // port edge of what is sampled here
    if (bench.dut.seg_valid === 1'b1) begin
      number = int'(bench.dut.seg_data[63:56]);
      if (!in_event)
        first_port_edge[number] = edge_count - 1;
      in_event = !bench.dut.seg_data[0];
      if (bench.dut.seg_data[0]) begin
        int close;
        int path;
        close = first_port_edge[number] - LATENCY;
        path = last_write.exists(number) ? last_write[number] + WRITE_TO_PORT - close : 1000;
        events++;
        if (path < shortest)
          shortest = path;
        if (path > longest) begin
          longest = path;
          longest_event = number;
          longest_close_ns = edge_ns.exists(close) ? edge_ns[close] : -1.0;
        end
      end
    end
  end

  final begin
    $display("RESULT unpadded_events %0d", events);
    $display("RESULT unpadded_shortest %0d", shortest);
    $display("RESULT unpadded_longest %0d", longest);
    $display("RESULT unpadded_longest_event %0d %0.1f", longest_event, longest_close_ns);
  end

endmodule
