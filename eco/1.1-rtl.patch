diff --git a/rtl/hhd.sv b/rtl/hhd.sv
index 0f4521f..d2c81a3 100644
--- a/rtl/hhd.sv
+++ b/rtl/hhd.sv
@@ -77,6 +77,7 @@ module hhd
   logic                take_clear;
   logic                take_sweep;
   logic                take_read;
+  logic                clear_start;
 
   hhd_epoch u_epoch (
     .clk(clk),
@@ -91,6 +92,7 @@ module hhd
   hhd_sweeper u_sweeper (
     .clk(clk),
     .rst(rst),
+    .clear_start(clear_start),
     .take_clear(take_clear),
     .take_sweep(take_sweep),
     .epoch_end(epoch_end),
@@ -274,7 +276,8 @@ module hhd
     .read_due(read_due),
     .read_due_next(read_due_next),
     .read_lane(read_lane),
-    .read_index(read_index)
+    .read_index(read_index),
+    .clear_start(clear_start)
   );
 
 endmodule
diff --git a/rtl/hhd_axi.sv b/rtl/hhd_axi.sv
index 1acc3e6..b30e339 100644
--- a/rtl/hhd_axi.sv
+++ b/rtl/hhd_axi.sv
@@ -46,7 +46,10 @@ module hhd_axi
   output logic                        read_due,
   output logic                        read_due_next,
   output logic [3:0]                  read_lane,
-  output logic [7:0]                  read_index
+  output logic [7:0]                  read_index,
+
+  // Clear command, core side
+  output logic                        clear_start
 );
 
   // WRITE HANDSHAKE
@@ -57,6 +60,9 @@ module hhd_axi
   logic write_hit;
   logic b_pending;
   logic b_error;
+  logic clear_write;
+  logic clear_request;
+  logic clear_taken;
 
   assign s_axi_awready = write_ready & !axi_rst;
   assign s_axi_wready = write_ready & !axi_rst;
@@ -65,16 +71,29 @@ module hhd_axi
   assign write_fire = s_axi_awready & s_axi_awvalid & s_axi_wvalid;
 
   always_ff @(posedge axi_clk) begin
-    write_ready <= s_axi_awvalid & s_axi_wvalid & !b_pending & !write_fire;
+    write_ready <= s_axi_awvalid & s_axi_wvalid & !b_pending & !clear_request & !write_fire;
   end
 
+  // A clear request is held until the core has taken it, and only then
+  // answered, so that STATUS shows the pass by the time of the response.
   always_ff @(posedge axi_clk) begin
     if (axi_rst) begin
       b_pending <= 1'b0;
       b_error <= 1'b0;
+      clear_request <= 1'b0;
+    end else if (clear_request) begin
+      if (clear_taken) begin
+        clear_request <= 1'b0;
+        b_pending <= 1'b1;
+        b_error <= 1'b0;
+      end
     end else if (write_fire) begin
-      b_pending <= 1'b1;
-      b_error <= !write_hit;
+      if (clear_write) begin
+        clear_request <= 1'b1;
+      end else begin
+        b_pending <= 1'b1;
+        b_error <= !write_hit;
+      end
     end else if (s_axi_bready) begin
       b_pending <= 1'b0;
     end
@@ -83,6 +102,7 @@ module hhd_axi
   // WRITE DECODE
   logic [31:0]        strobe_mask;
   logic               write_epoch;
+  logic               write_control;
   logic [LEVELS-1:0]  write_byte;
   logic [LEVELS-1:0]  write_packet;
 
@@ -94,13 +114,15 @@ module hhd_axi
 
   always_comb begin
     write_epoch = s_axi_awaddr == ADDRESS_EPOCH_LENGTH;
+    write_control = s_axi_awaddr == ADDRESS_CONTROL;
     for (int k = 0; k < LEVELS; k++) begin
       write_byte[k] = s_axi_awaddr == ADDRESS_LIMITS + 16'(8*k);
       write_packet[k] = s_axi_awaddr == ADDRESS_LIMITS + 16'(8*k + 4);
     end
   end
 
-  assign write_hit = write_epoch | (|write_byte) | (|write_packet);
+  assign write_hit = write_epoch | write_control | (|write_byte) | (|write_packet);
+  assign clear_write = write_control & s_axi_wstrb[0] & s_axi_wdata[0];
 
   // EPOCH LENGTH
   // Every register of the file is gated by its own write, and by the reset
@@ -217,6 +239,9 @@ module hhd_axi
       ADDRESS_EPOCH_LENGTH: begin
         register_data = epoch_length;
       end
+      ADDRESS_CONTROL: begin
+        register_data = '0;
+      end
       default: begin
         register_hit = 1'b0;
       end
@@ -314,17 +339,27 @@ module hhd_axi
     end
   end
 
+  // CLEAR COMMAND, CORE SIDE
+  // The core takes a request in the first cycle that it sees it. The taken
+  // flag has no reset, so that a request is also taken and answered while
+  // the core is in reset, and a pass that is already running starts no other.
+  always_ff @(posedge clk) begin
+    clear_taken <= clear_request;
+  end
+
+  assign clear_start = clear_request & !clear_taken & !busy;
+
   // COUNTER READ, CORE SIDE
-  // Either reset marks the request as served and echoes its tag, which
-  // drops a waiting request and any response still in the lanes. A read
-  // slot's word leaves the addressed lane four cycles after the slot's
-  // operation register.
+  // Either reset and the start of a clear pass mark the request as served
+  // and echo its tag, which drops a waiting request and any response still
+  // in the lanes. A read slot's word leaves the addressed lane four cycles
+  // after the slot's operation register.
   logic       absorb;
   logic       served_tag;
   logic [4:1] read_stage;
   logic       response_clk;
 
-  assign absorb = rst | axi_rst;
+  assign absorb = rst | axi_rst | clear_start;
   assign read_due_next = !absorb & !take_read & (request_tag != served_tag);
 
   always_ff @(posedge clk) begin
diff --git a/rtl/hhd_epoch.sv b/rtl/hhd_epoch.sv
index ce4ab9f..fb564ea 100644
--- a/rtl/hhd_epoch.sv
+++ b/rtl/hhd_epoch.sv
@@ -14,8 +14,9 @@ module hhd_epoch
   logic [31:0] timer;
 
   // The tag waits for an unfinished pass, so a word is swept before its tag
-  // can come round again.
-  assign epoch_end = (timer >= epoch_length) & !sweeping;
+  // can come round again. It also waits for a clear pass, which holds the
+  // timer at 0 only from its second cycle on.
+  assign epoch_end = (timer >= epoch_length) & !sweeping & !clearing;
 
   // TIMER
   always_ff @(posedge clk) begin
diff --git a/rtl/hhd_pkg.sv b/rtl/hhd_pkg.sv
index 7582f71..de4846d 100644
--- a/rtl/hhd_pkg.sv
+++ b/rtl/hhd_pkg.sv
@@ -21,10 +21,11 @@ package hhd_pkg;
   localparam int WORD_BITS = TAG_LSB + TAG_BITS;  // stored bits, the rest are written 0
 
   // REGISTER MAP
-  localparam logic [31:0] BLOCK_ID = 32'h4844_0100;
+  localparam logic [31:0] BLOCK_ID = 32'h4844_0200;
   localparam logic [15:0] ADDRESS_ID = 16'h0000;
   localparam logic [15:0] ADDRESS_STATUS = 16'h0004;
   localparam logic [15:0] ADDRESS_EPOCH_LENGTH = 16'h0008;
+  localparam logic [15:0] ADDRESS_CONTROL = 16'h000C;
   localparam logic [15:0] ADDRESS_LIMITS = 16'h0100;
   localparam logic [31:0] EPOCH_LENGTH_RESET = 32'h0010_0000;
   localparam logic [31:0] EPOCH_LENGTH_FLOOR = 32'h0001_0000;
diff --git a/rtl/hhd_sweeper.sv b/rtl/hhd_sweeper.sv
index 024eb14..436ed34 100644
--- a/rtl/hhd_sweeper.sv
+++ b/rtl/hhd_sweeper.sv
@@ -1,7 +1,8 @@
-// Clear pass after reset and sweep passes after each epoch change.
+// Clear passes after reset and on command, and sweep passes after each epoch change.
 module hhd_sweeper (
   input  logic       clk,
   input  logic       rst,
+  input  logic       clear_start,
   input  logic       take_clear,
   input  logic       take_sweep,
   input  logic       epoch_end,
@@ -19,9 +20,10 @@ module hhd_sweeper (
 
   // SWEEP POINTER
   // Clear and sweep passes share the pointer, which wraps to 0 at the end
-  // of every pass.
+  // of every pass. A commanded clear starts it again at 0, because it may
+  // cut a sweep pass short.
   always_ff @(posedge clk) begin
-    if (rst) begin
+    if (rst | clear_start) begin
       sweep_index <= '0;
     end else if (take_clear | take_sweep) begin
       sweep_index <= sweep_index + 8'd1;
@@ -31,7 +33,7 @@ module hhd_sweeper (
   // CLEAR PASS
   // The pass ends one cycle after the slot of index 255, so that the epoch
   // timer is still held at 0 in that cycle.
-  assign clearing_next = clearing & !clear_done;
+  assign clearing_next = (clearing & !clear_done) | clear_start;
 
   always_ff @(posedge clk) begin
     clear_done <= take_clear & last_index;
@@ -39,7 +41,9 @@ module hhd_sweeper (
   end
 
   // SWEEP PASS
-  assign sweeping_next = (sweeping & !(take_sweep & last_index)) | epoch_end;
+  // A clear pass ends an unfinished sweep pass, since it leaves every word
+  // with the current tag.
+  assign sweeping_next = !clear_start & ((sweeping & !(take_sweep & last_index)) | epoch_end);
 
   always_ff @(posedge clk) begin
     if (rst) begin
