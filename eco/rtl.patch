diff -ru a/rtl/tsf_config.sv b/rtl/tsf_config.sv
--- a/rtl/tsf_config.sv
+++ b/rtl/tsf_config.sv
@@ -239,14 +239,15 @@
     end
   end
 
-  // sticky error status, a new cause wins over a clear
+  // sticky error status, a new cause wins over a clear; from release 1.1 a cause counts only where its flag
+  // is unmasked, with the mask as it stands at the edge at which the flag would reach the port
   always_ff @(posedge clk) begin
     if (reset) begin
       err_status <= '0;
     end else if (take_write && reg_address == WORD_ERR_STATUS) begin
-      err_status <= (err_status & ~reg_wdata[7:0]) | port_flags;
+      err_status <= (err_status & ~reg_wdata[7:0]) | (port_flags & ~err_mask);
     end else begin
-      err_status <= err_status | port_flags;
+      err_status <= err_status | (port_flags & ~err_mask);
     end
   end
 
diff -ru a/rtl/tsf_pkg.sv b/rtl/tsf_pkg.sv
--- a/rtl/tsf_pkg.sv
+++ b/rtl/tsf_pkg.sv
@@ -74,7 +74,7 @@
   localparam logic [11:0] ADDR_CAPS_SLOW = 12'h044;
   localparam logic [11:0] ADDR_OFFSET_BASE = 12'h100;
 
-  localparam logic [31:0] ID_VALUE = 32'h5453_4601;
+  localparam logic [31:0] ID_VALUE = 32'h5453_4602;  // release 1.1
   localparam logic [8:0] TIMEOUT_RESET = 9'd200;
   localparam logic [9:0] CAPS_FAST_RESET = {5'd24, 5'd16};
   localparam logic [9:0] CAPS_SLOW_RESET = {5'd16, 5'd12};
