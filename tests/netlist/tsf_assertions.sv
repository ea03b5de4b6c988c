// Assertions bound into the RTL beside the top-level testbench, which itself sees only the ports
`timescale 1ns/1ps

// A bank of the comparator arrays is never loaded or cleared while the search loop or a pair in the pipeline still
// reads it. A load in the cycle of the last compare counts already, although that compare takes the old entries, so
// the check keeps one cycle of margin over the hazard itself.
module tsf_bank_assertion (
  input logic            clk,
  input logic            reset,
  input logic [1:0]      clear,
  input logic [1:0][4:0] take,
  input logic            loop_running,
  input logic            loop_bank,
  input logic            issue_pair,
  input logic            issue_bank,
  input logic            project_valid,
  input logic            project_bank
);

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic written;
    logic in_flight;

    assign written = clear[b] | (|take[b]);
    assign in_flight = (loop_running & (loop_bank == 1'(b))) | (issue_pair & (issue_bank == 1'(b))) |
                       (project_valid & (project_bank == 1'(b)));

    assert property (@(posedge clk) disable iff (reset) written |-> !in_flight)
      else $error("%m: comparator bank %0d loaded while the search still compares it (loop %b, issue %b, compare %b)",
                  b, $sampled(loop_running & (loop_bank == 1'(b))), $sampled(issue_pair & (issue_bank == 1'(b))),
                  $sampled(project_valid & (project_bank == 1'(b))));
  end

endmodule

// No memory macro is enabled while scan_en is high
module tsf_memory_assertion (
  input logic clk,
  input logic scan_en,
  input logic write_enable,
  input logic read_enable
);

  assert property (@(posedge clk) scan_en |-> !write_enable && !read_enable)
    else $error("%m: memory enabled while scan_en is high (write %b, read %b)", $sampled(write_enable),
            $sampled(read_enable));

endmodule

// A seed queue never takes a write in the cycle of a pop, nor a write while it holds 16 seeds. Release 1.1 keeps the
// write and drops the pop, and the entries' clock gates, opened by a pop only without a write, keep that too, but
// neither case is meant to occur.
module tsf_seed_queue_assertion (
  input logic       clk,
  input logic       reset,
  input logic       write,
  input logic       pop,
  input logic [4:0] count
);

  assert property (@(posedge clk) disable iff (reset) write |-> !pop)
    else $error("%m: seed written and popped in the same cycle");

  assert property (@(posedge clk) disable iff (reset) write |-> count < 5'd16)
    else $error("%m: seed written into a full queue");

endmodule

bind tsf_search_engine tsf_bank_assertion u_bank_assertion (
  .clk           (clk),
  .reset         (reset),
  .clear         (bank_clear),
  .take          ({g_bank[1].u_x3.take, g_bank[1].u_x2.take, g_bank[1].u_x1.take, g_bank[1].u_y3.take,
                   g_bank[1].u_y2.take, g_bank[0].u_x3.take, g_bank[0].u_x2.take, g_bank[0].u_x1.take,
                   g_bank[0].u_y3.take, g_bank[0].u_y2.take}),
  .loop_running  (u_loop.running),
  .loop_bank     (u_loop.bank),
  .issue_pair    (issue_pair),
  .issue_bank    (issue_bank),
  .project_valid (u_pipeline.project_valid),
  .project_bank  (u_pipeline.project_bank)
);

bind tsf_event_buffer tsf_memory_assertion u_memory_assertion (
  .clk          (clk),
  .scan_en      (scan_en),
  .write_enable (u_ram.A_MEN),
  .read_enable  (u_ram.B_MEN)
);

bind tsf_record_ram tsf_memory_assertion u_memory_assertion (
  .clk          (clk),
  .scan_en      (scan_en),
  .write_enable (u_ram.A_MEN),
  .read_enable  (u_ram.B_MEN)
);

bind tsf_seed_queue tsf_seed_queue_assertion u_seed_queue_assertion (
  .clk   (clk),
  .reset (reset),
  .write (write),
  .pop   (pop),
  .count (count)
);
