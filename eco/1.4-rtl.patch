--- a/rtl/hhd_lane.sv
+++ b/rtl/hhd_lane.sv
@@ -27,6 +27,14 @@
   output logic [WORD_BITS-1:0]   readback_word
 );
 
+  // OPERATION VALID
+  // A counter read slot belongs to the lane that it addresses. Every other
+  // lane treats it as an idle slot: no read, no write, no stage valid and no
+  // forwarding source, so its SRAM gets no clock edge for it.
+  logic lane_op_valid;
+
+  assign lane_op_valid = op_valid & (!op_read | (op_lane == 4'(LANE)));
+
   // STAGE VALIDS
   logic valid_read;    // SRAM output holds the read word
   logic valid_update;  // read word and forward select registered
@@ -38,7 +46,7 @@
       valid_update <= 1'b0;
       valid_write <= 1'b0;
     end else begin
-      valid_read <= op_valid;
+      valid_read <= lane_op_valid;
       valid_update <= valid_read;
       valid_write <= valid_update;
     end
@@ -55,7 +63,7 @@
 
   hhd_clock_gate u_gate_address (
     .clk(clk),
-    .enable(op_valid),
+    .enable(lane_op_valid),
     .scan_en(scan_en),
     .gated_clk(address_clk)
   );
@@ -81,7 +89,7 @@
   hhd_sram u_sram (
     .clk(clk),
     .scan_en(scan_en),
-    .enable(op_valid | valid_write),
+    .enable(lane_op_valid | valid_write),
     .write(valid_write),
     .address(valid_write ? result_index : op_index),
     .write_data({{(64 - WORD_BITS){1'b0}}, result_tag, result_bytes, result_packets}),
@@ -144,7 +152,10 @@
   end
 
   // READ-BACK
-  assign readback_word = {WORD_BITS{result_read_back}} & {result_tag, result_bytes, result_packets};
+  // The select register is gated, so a lane that one read addressed and the
+  // next skipped still holds it. The word is offered only in the cycle of
+  // the lane's own slot's result, when the response register takes it.
+  assign readback_word = {WORD_BITS{result_read_back & valid_write}} & {result_tag, result_bytes, result_packets};
 
   // LIMIT COMPARE
   logic compare_clk;
