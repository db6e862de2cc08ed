diff --git a/rtl/hhd_lane.sv b/rtl/hhd_lane.sv
index 7a32061..fc0d2b6 100644
--- a/rtl/hhd_lane.sv
+++ b/rtl/hhd_lane.sv
@@ -80,6 +80,7 @@ module hhd_lane
   // between two reads and never meets one.
   hhd_sram u_sram (
     .clk(clk),
+    .scan_en(scan_en),
     .enable(op_valid | valid_write),
     .write(valid_write),
     .address(valid_write ? result_index : op_index),
diff --git a/rtl/hhd_sram.sv b/rtl/hhd_sram.sv
index e8d401a..ed62d62 100644
--- a/rtl/hhd_sram.sv
+++ b/rtl/hhd_sram.sv
@@ -1,6 +1,7 @@
-// Wrapper around one 256 x 64 counter SRAM macro.
+// Wrapper around one 256 x 64 counter SRAM macro, clocked only when enabled.
 module hhd_sram (
   input  logic        clk,
+  input  logic        scan_en,
   input  logic        enable,
   input  logic        write,
   input  logic [7:0]  address,
@@ -8,12 +9,23 @@ module hhd_sram (
   output logic [63:0] read_data
 );
 
+  // The macro charges its clock pin on every edge, enabled or not, so the
+  // edge is taken away in the cycles that neither read nor write.
+  logic macro_clk;
+
+  hhd_clock_gate u_gate (
+    .clk(clk),
+    .enable(enable),
+    .scan_en(scan_en),
+    .gated_clk(macro_clk)
+  );
+
   fakeram_256x64 u_macro (
     .rd_out(read_data),
     .addr_in(address),
     .we_in(write),
     .wd_in(write_data),
-    .clk(clk),
+    .clk(macro_clk),
     .ce_in(enable)
   );
 
