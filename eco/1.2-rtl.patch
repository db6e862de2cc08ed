diff --git a/rtl/hhd_pkg.sv b/rtl/hhd_pkg.sv
index de4846d..c416ead 100644
--- a/rtl/hhd_pkg.sv
+++ b/rtl/hhd_pkg.sv
@@ -21,7 +21,7 @@ package hhd_pkg;
   localparam int WORD_BITS = TAG_LSB + TAG_BITS;  // stored bits, the rest are written 0
 
   // REGISTER MAP
-  localparam logic [31:0] BLOCK_ID = 32'h4844_0200;
+  localparam logic [31:0] BLOCK_ID = 32'h4844_0300;
   localparam logic [15:0] ADDRESS_ID = 16'h0000;
   localparam logic [15:0] ADDRESS_STATUS = 16'h0004;
   localparam logic [15:0] ADDRESS_EPOCH_LENGTH = 16'h0008;
diff --git a/rtl/hhd_threshold.sv b/rtl/hhd_threshold.sv
index 896fd9b..ce5c430 100644
--- a/rtl/hhd_threshold.sv
+++ b/rtl/hhd_threshold.sv
@@ -125,8 +125,10 @@ module hhd_threshold
   end
 
   // TIGHTEST PREFIX
+  // With no level flagged the level field reads 7, which is no level at any
+  // LEVELS setting, and the prefix stays 0.
   always_comb begin
-    level = '0;
+    level = 3'd7;
     prefix = '0;
     for (int k = 0; k < LEVELS; k++) begin
       if (flags[k]) begin
