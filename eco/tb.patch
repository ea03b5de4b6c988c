--- a/tb/tsf_slice_tb.sv
+++ b/tb/tsf_slice_tb.sv
@@ -6,6 +6,7 @@
   localparam int SHIFT_SETTLE_EDGES = 4;
   localparam real WATCHDOG_US = 3000.0;
   localparam string VERDICT = "BENCH";
+  localparam logic [11:0] ADDR_ERR_STATUS = 12'h018;
 
   `include "tsf_slice_harness.svh"
 
@@ -28,7 +29,7 @@
   endfunction
 
   // phase storage
-  typedef enum int {PHASE_EXACT, PHASE_LOOSE} phase_kind_t;
+  typedef enum int {PHASE_EXACT, PHASE_LOOSE, PHASE_EDGE} phase_kind_t;
 
   typedef struct {
     int number;
@@ -78,6 +79,35 @@
   logic [63:0] seen_record [int];
   bit bad_edge [int];
 
+  // phases around one register write whose edge the outputs show
+  typedef struct {
+    int first;
+    int last;
+    logic [7:0] flags;
+  } stream_line_t;
+
+  typedef struct {
+    int at_edge;
+    logic [7:0] flags;
+  } cause_line_t;
+
+  logic [7:0] edge_old_mask;
+  logic [7:0] edge_new_mask;
+  stream_line_t edge_streams [$];
+  cause_line_t edge_causes [$];
+  logic [7:0] edge_flags_seen [int];
+  int mask_edge_phases = 0;
+  int same_edge_set = 0;
+  int same_edge_clear = 0;
+
+  // flags at the port since ERR_STATUS was last cleared
+  logic [7:0] flags_seen = 8'h00;
+
+  task automatic note_flags();
+    if ((^err_flags) !== 1'bx)
+      flags_seen |= err_flags;
+  endtask
+
   // figures over the run
   int latency_count = 0;
   int latency_min = 0;
@@ -109,7 +139,8 @@
 
   // APB requester
   typedef enum int {
-    OP_WRITE, OP_WRITE_ERROR, OP_WRITE_ANY, OP_READ, OP_READ_ERROR, OP_READ_ANY, OP_READ_BACK, OP_SWITCH
+    OP_WRITE, OP_WRITE_ERROR, OP_WRITE_ANY, OP_READ, OP_READ_ERROR, OP_READ_ANY, OP_READ_BACK, OP_READ_STICKY,
+    OP_SWITCH
   } apb_kind_t;
 
   typedef struct {
@@ -185,6 +216,10 @@
       OP_READ:
         if (slverr !== 1'b0 || rdata !== op.data)
           fail($sformatf("%s returned %h slverr %b, expected %h", what, rdata, slverr, op.data));
+      OP_READ_STICKY:
+        if (slverr !== 1'b0 || rdata !== {24'h0, flags_seen})
+          fail($sformatf("%s after phase %0d returned %h slverr %b, expected %h, the flags seen since the last clear",
+                         what, phase_number, rdata, slverr, flags_seen));
       OP_READ_ERROR:
         if (slverr !== 1'b1 || rdata !== 32'h0)
           fail($sformatf("%s returned %h slverr %b, expected 0 with apb_slverr", what, rdata, slverr));
@@ -266,6 +301,9 @@
           apb_transfer(op.kind inside {OP_WRITE, OP_WRITE_ERROR, OP_WRITE_ANY}, op.address, op.data, rdata, slverr,
                        abandoned, cycles);
           apb_expect(op, rdata, slverr, abandoned, cycles);
+          if (op.kind inside {OP_WRITE, OP_WRITE_ANY} && op.address[11:2] == ADDR_ERR_STATUS[11:2] &&
+              !abandoned && slverr === 1'b0)
+            flags_seen &= ~op.data[7:0];
         end
       endcase
       if (op.timed && phase_number == op.phase && traffic_edge > op.at_edge + APB_WINDOW)
@@ -343,6 +381,85 @@
       fail($sformatf("phase %0d edge %0d: err_flags %h, expected %h", phase_number, port_edge, err_flags,
                      expect_flags));
     end
+    if (!in_reset)
+      note_flags();
+  endtask
+
+  task automatic sample_edge_phase(input int at_edge);
+    checks++;
+    check_scan_out();
+    note_flags();
+    edge_flags_seen[at_edge - 1] = err_flags;
+    if (seg_valid !== 1'b0 || seg_data !== 64'h0)
+      fail($sformatf("phase %0d edge %0d: seg_valid %b seg_data %h in a phase without records", phase_number,
+                     at_edge - 1, seg_valid, seg_data));
+  endtask
+
+  // The first edge of a stream that shows the new mask on a bit that the write changes gives the last edge with
+  // the old one. Every bit of err_flags, and so the single causes, must follow that same edge.
+  task automatic finish_edge_phase();
+    logic [7:0] changed;
+    logic [7:0] causes_at [int];
+    int last_old;
+    changed = edge_old_mask ^ edge_new_mask;
+    foreach (edge_streams[index])
+      for (int at_edge = edge_streams[index].first; at_edge <= edge_streams[index].last; at_edge++)
+        causes_at[at_edge] = (causes_at.exists(at_edge) ? causes_at[at_edge] : 8'h00) | edge_streams[index].flags;
+    foreach (edge_causes[index])
+      causes_at[edge_causes[index].at_edge] = (causes_at.exists(edge_causes[index].at_edge) ?
+          causes_at[edge_causes[index].at_edge] : 8'h00) | edge_causes[index].flags;
+
+    last_old = phase_end;
+    if (changed != 8'h00) begin
+      last_old = -1;
+      foreach (edge_streams[index]) begin
+        logic [7:0] bits;
+        bits = edge_streams[index].flags & changed;
+        if (bits == 8'h00 || last_old >= 0)
+          continue;
+        for (int at_edge = edge_streams[index].first + 1; at_edge <= edge_streams[index].last; at_edge++) begin
+          if (edge_flags_seen.exists(at_edge) && (edge_flags_seen[at_edge] & bits) === (~edge_new_mask & bits) &&
+              edge_flags_seen.exists(at_edge - 1) &&
+              (edge_flags_seen[at_edge - 1] & bits) === (~edge_old_mask & bits)) begin
+            last_old = at_edge - 1;
+            break;
+          end
+        end
+      end
+      checks++;
+      if (last_old < 0) begin
+        fail($sformatf("phase %0d: no stream shows ERR_MASK going from %h to %h", phase_number, edge_old_mask,
+                       edge_new_mask));
+        return;
+      end
+    end
+
+    foreach (edge_flags_seen[port_edge]) begin
+      logic [7:0] expect_flags;
+      expect_flags = causes_at.exists(port_edge) ?
+          causes_at[port_edge] & ~(port_edge <= last_old ? edge_old_mask : edge_new_mask) : 8'h00;
+      checks++;
+      if (edge_flags_seen[port_edge] !== expect_flags)
+        fail($sformatf("phase %0d edge %0d: err_flags %h, expected %h with ERR_MASK %h up to edge %0d and %h after",
+                       phase_number, port_edge, edge_flags_seen[port_edge], expect_flags, edge_old_mask, last_old,
+                       edge_new_mask));
+    end
+
+    if (changed == 8'h00)
+      return;
+    mask_edge_phases++;
+    foreach (edge_causes[index]) begin
+      if ((edge_causes[index].flags & changed) == 8'h00)
+        continue;
+      $display("phase %0d: ERR_MASK %h to %h, old mask up to edge %0d, cause of %h at edge %0d", phase_number,
+               edge_old_mask, edge_new_mask, last_old, edge_causes[index].flags, edge_causes[index].at_edge);
+      if (edge_causes[index].at_edge == last_old) begin
+        if ((edge_causes[index].flags & edge_new_mask) != 8'h00)
+          same_edge_set++;
+        else
+          same_edge_clear++;
+      end
+    end
   endtask
 
   // A record whose memory read fell while scan_en was high must not reach the port, in either half. Anything
@@ -364,6 +481,7 @@
   task automatic check_loose(input int at_edge);
     checks++;
     check_scan_out();
+    note_flags();
     if (seg_valid === 1'b1) begin
       int number;
       number = int'(seg_data[63:56]);
@@ -433,9 +551,12 @@
         edge_time[at_edge] = $realtime;
       // A shift in the netlist can leave core_clk stopped by a scrambled mode request, and the core reset then
       // clears the outputs only once the clock mux has returned to the fast clock, a few edges later.
-      check_exact(at_edge, in_reset && at_edge > reset_core_edge,
-                  scan_shifted && at_edge > scan_hold_edge &&
-                  !(in_reset && at_edge > reset_core_edge + SHIFT_SETTLE_EDGES));
+      if (phase_kind == PHASE_EDGE)
+        sample_edge_phase(at_edge);
+      else
+        check_exact(at_edge, in_reset && at_edge > reset_core_edge,
+                    scan_shifted && at_edge > scan_hold_edge &&
+                    !(in_reset && at_edge > reset_core_edge + SHIFT_SETTLE_EDGES));
       if (at_edge == phase_end)
         break;
       #(DRIVE_DELAY);
@@ -450,6 +571,7 @@
       if (at_edge + 1 == reset_core_edge) begin
         rst_n = 1'b0;
         in_reset = 1'b1;
+        flags_seen = 8'h00;
         sender_slow = 1'b0;
         timeout_cycles = 200;
       end
@@ -465,7 +587,10 @@
       drive_words(-1, 1'b1);
     end
     traffic_edge = phase_end + 1;
-    finish_exact_phase();
+    if (phase_kind == PHASE_EDGE)
+      finish_edge_phase();
+    else
+      finish_exact_phase();
     in_phase = 1'b0;
   endtask
 
@@ -672,6 +797,11 @@
     scan_hold_edge = -1;
     scan_hold_edges = 0;
     held_at.delete();
+    edge_streams.delete();
+    edge_causes.delete();
+    edge_flags_seen.delete();
+    edge_old_mask = 8'h00;
+    edge_new_mask = 8'h00;
     phase_end = 0;
     phase_latency = 1'b0;
     phase_throughput = 1'b0;
@@ -691,6 +821,7 @@
       "readerr1": begin first_cycle = 1'b1; return OP_READ_ERROR; end
       "readany": return OP_READ_ANY;
       "readback": return OP_READ_BACK;
+      "readsticky": return OP_READ_STICKY;
       "switch": return OP_SWITCH;
       default: begin known = 1'b0; return OP_READ; end
     endcase
@@ -706,7 +837,7 @@
     op.address = address;
     op.data = data;
     op.other = other;
-    op.timed = timed && op.kind inside {OP_WRITE, OP_READ, OP_READ_ANY, OP_READ_BACK, OP_WRITE_ANY};
+    op.timed = timed && op.kind inside {OP_WRITE, OP_READ, OP_READ_ANY, OP_READ_BACK, OP_READ_STICKY, OP_WRITE_ANY};
     op.text = line;
     if (!known)
       fail($sformatf("unknown APB operation in '%s'", line));
@@ -779,9 +910,15 @@
           clear_phase();
           phase_number++;
           traffic_edge = -1;
-          phase_kind = size > 1 && tokens[1] == "loose" ? PHASE_LOOSE : PHASE_EXACT;
+          phase_kind = PHASE_EXACT;
+          if (size > 1 && tokens[1] == "loose")
+            phase_kind = PHASE_LOOSE;
+          else if (size > 1 && tokens[1] == "edge")
+            phase_kind = PHASE_EDGE;
           for (int index = 2; index < size; index++) begin
-            if (tokens[index] == "latency")
+            if (phase_kind == PHASE_EDGE)
+              fail($sformatf("a phase edge takes no option in '%s'", line));
+            else if (tokens[index] == "latency")
               phase_latency = 1'b1;
             else if (tokens[index] == "throughput")
               phase_throughput = 1'b1;
@@ -831,6 +968,32 @@
           end
         "allow":
           allowed_event[int'(hex_of(tokens[1]))] = 1'b1;
+        "masks":
+          if (size != 3 || !phase_open || phase_kind != PHASE_EDGE) begin
+            fail($sformatf("cannot read '%s'", line));
+          end else begin
+            edge_old_mask = hex_of(tokens[1]);
+            edge_new_mask = hex_of(tokens[2]);
+          end
+        "stream":
+          if (size != 4 || !phase_open || phase_kind != PHASE_EDGE) begin
+            fail($sformatf("cannot read '%s'", line));
+          end else begin
+            stream_line_t entry;
+            entry.first = tokens[1].atoi();
+            entry.last = tokens[2].atoi();
+            entry.flags = hex_of(tokens[3]);
+            edge_streams.push_back(entry);
+          end
+        "cause":
+          if (size != 3 || !phase_open || phase_kind != PHASE_EDGE) begin
+            fail($sformatf("cannot read '%s'", line));
+          end else begin
+            cause_line_t entry;
+            entry.at_edge = tokens[1].atoi();
+            entry.flags = hex_of(tokens[2]);
+            edge_causes.push_back(entry);
+          end
         "mark":
           mark_at[tokens[1].atoi()] = 1'b1;
         "expect":
@@ -853,7 +1016,7 @@
           end else begin
             queue_apb(phase_number, tokens[1].atoi(), tokens[2], hex_of(tokens[3]),
                       size > 4 ? hex_of(tokens[4]) : 0, size > 5 ? hex_of(tokens[5]) : 0,
-                      phase_kind == PHASE_EXACT && tokens[0] == "apb", line);
+                      phase_kind != PHASE_LOOSE && tokens[0] == "apb", line);
           end
         "at":
           if (size != 4)
@@ -892,8 +1055,11 @@
   // main sequence
   initial begin : main
     string path;
+    string cases;
+    cases = "tests/cases";
     void'($value$plusargs("test=%s", test_name));
-    path = {"tests/cases/", test_name, ".vec"};
+    void'($value$plusargs("cases=%s", cases));
+    path = {cases, "/", test_name, ".vec"};
     $display("clk_bx3 period %0.4f ns, clk_bx2 period %0.4f ns", fast_period, fast_period * 1.5);
 
     // power-on resets, with the APB outputs checked from the release of presetn
@@ -924,6 +1090,13 @@
       $display("FIGURE window_start_ns %0.1f", throughput_start_ns);
       $display("FIGURE window_end_ns %0.1f", throughput_end_ns);
     end
+    if (mask_edge_phases > 0) begin
+      checks++;
+      $display("ERR_MASK written at the edge of a cause: %0d phases setting the bit, %0d clearing it", same_edge_set,
+               same_edge_clear);
+      if (same_edge_set == 0 || same_edge_clear == 0)
+        fail("no phase of one direction put a cause at the edge of its ERR_MASK write");
+    end
     checks++;
     if (access_outside > 0)
       fail($sformatf("%0d APB transfers took other than 6 or 7 access cycles (%0d to %0d); the first, %s",
