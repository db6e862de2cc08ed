diff --git a/tb/hhd_tb.sv b/tb/hhd_tb.sv
index 72d2943..8748968 100644
--- a/tb/hhd_tb.sv
+++ b/tb/hhd_tb.sv
@@ -1052,6 +1052,99 @@ module hhd_tb;
     $display("rate298: %0d descriptors offered, %0d slots lost", offered_slots, lost_slots);
   endtask
 
+  // COUNTER READS AT THE PORT'S RATE
+  // From the end of the clear pass until the rate298 traffic ends, a low-half
+  // read always waits. The lane steps first, so that consecutive reads go to
+  // different lanes. The monitor checks every answer against the model.
+  bit counter_reads_on = 0;
+  bit counter_reads_done = 0;
+
+  task automatic read_counters_waiting();
+    int lane;
+    int index;
+    int reads;
+    int nonzero;
+    int first_edge;
+    real window_from_ns;
+    real window_to_ns;
+    real change_ns [$];
+    real pass_end_ns [$];
+    int in_window;
+    bit pass_ended;
+    wait_running();
+    axi_step();
+    lane = 0;
+    index = 0;
+    reads = 0;
+    nonzero = 0;
+    first_edge = edge_count;
+    fork
+      begin
+        logic [31:0] data;
+        logic [1:0] response;
+        while (counter_reads_on) begin
+          offer_read(counter_address(lane, index, 0), data, response);
+          reads++;
+          if (response !== OKAY)
+            fail($sformatf("counter read of lane %0d index %0d answered %0d at edge %0d", lane, index, response,
+                           edge_count));
+          else if (data != 0) nonzero++;
+          lane++;
+          if (lane == model.lanes()) begin
+            lane = 0;
+            index = (index + 1) % 256;
+          end
+        end
+      end
+      begin
+        logic [1:0] tag;
+        bit pass;
+        tag = model.state().tag;
+        pass = model.state().pass;
+        while (counter_reads_on) begin
+          @(posedge clk);
+          if (model.state().tag != tag) change_ns.push_back($realtime);
+          if (pass && !model.state().pass) pass_end_ns.push_back($realtime);
+          tag = model.state().tag;
+          pass = model.state().pass;
+        end
+      end
+    join
+
+    // power window of the port-rate configurations
+    window_from_ns = 20000.0;
+    window_to_ns = 100000.0;
+    in_window = 0;
+    pass_ended = 0;
+    foreach (change_ns[i]) begin
+      if (change_ns[i] < window_from_ns || change_ns[i] >= window_to_ns) continue;
+      in_window++;
+      $display("rate298_reads: epoch change at %0.1f ns", change_ns[i]);
+      foreach (pass_end_ns[j])
+        if (pass_end_ns[j] > change_ns[i] && pass_end_ns[j] < window_to_ns) begin
+          $display("rate298_reads: sweep pass ended at %0.1f ns", pass_end_ns[j]);
+          pass_ended = 1;
+          break;
+        end
+    end
+    if (in_window != 1 || !pass_ended)
+      fail($sformatf("%0d epoch changes from %0.0f to %0.0f ns, expected one with its sweep pass", in_window,
+                     window_from_ns, window_to_ns));
+
+    $display("rate298_reads: %0d low-half reads from edge %0d to edge %0d, %0d answers not zero", reads, first_edge,
+             edge_count, nonzero);
+    $display("FIGURE read_wait_cycles %0d", model.max_read_wait);
+    if (reads < model.lanes() * 256)
+      fail($sformatf("%0d counter reads do not reach every lane and index", reads));
+    if (nonzero == 0) fail("every counter read answered zero");
+    counter_reads_done = 1;
+  endtask
+
+  task automatic stop_counter_reads();
+    counter_reads_on = 0;
+    wait (counter_reads_done);
+  endtask
+
   task automatic run_floor_rate();
     int start_edge;
     int start_count;
@@ -1949,13 +2042,20 @@ module hhd_tb;
       "clear_traffic": run_clear_traffic();
       "clear_sweep": run_clear_sweep();
       "clear_reset": run_clear_reset();
-      "rates", "rate298", "floor_rate", "resets", "core_reset", "axi_reset", "held_half": ;
+      "rates", "rate298", "rate298_reads", "floor_rate", "resets", "core_reset", "axi_reset", "held_half": ;
       default: fail($sformatf("unknown test %s", test));
     endcase
 
     // Runs made of parts, each part called from one place only, because the
     // simulator copies a task into every place that calls it.
-    if (test == "rates" || test == "rate298") run_rate298();
+    if (test == "rate298_reads") begin
+      counter_reads_on = 1;
+      fork
+        read_counters_waiting();
+      join_none
+    end
+    if (test == "rates" || test == "rate298" || test == "rate298_reads") run_rate298();
+    if (test == "rate298_reads") stop_counter_reads();
     if (test == "rates" || test == "floor_rate") run_floor_rate();
     if (test == "resets" || test == "core_reset") run_core_reset();
     if (test == "resets" || test == "axi_reset") run_axi_reset();
