--- a/rtl/fkh_key_sram.sv
+++ b/rtl/fkh_key_sram.sv
@@ -16,13 +16,33 @@
   assign write_enable = write & ~scan_en;
   assign read_enable = read & ~scan_en;
 
+  // port clocks
+  // Each port is clocked only in a cycle that accesses it, because the view charges its
+  // clock pin in every cycle. The same enables keep both clocks stopped in scan shift.
+  logic write_clk;
+  logic read_clk;
+
+  fkh_clock_gate u_write_gate (
+    .clk(clk),
+    .enable(write_enable),
+    .test_enable(1'b0),
+    .gated_clk(write_clk)
+  );
+
+  fkh_clock_gate u_read_gate (
+    .clk(clk),
+    .enable(read_enable),
+    .test_enable(1'b0),
+    .gated_clk(read_clk)
+  );
+
   fakeregfile_64x64 u_ram (
-    .wclk(clk),
+    .wclk(write_clk),
     .wen_in(write_enable),
     .waddr_in(write_address),
     .wdata_in(write_data),
     .wmask_in({64{1'b1}}),
-    .rclk(clk),
+    .rclk(read_clk),
     .ren_in(read_enable),
     .raddr_in(read_address),
     .rdata_out(read_data)
