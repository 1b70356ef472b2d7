diff --git a/rtl/apb_registers.sv b/rtl/apb_registers.sv
index ab61323..ed4b2da 100644
--- a/rtl/apb_registers.sv
+++ b/rtl/apb_registers.sv
@@ -25,7 +25,7 @@ module apb_registers (
   input  logic [15:0] zero_weight_copy
 );
 
-  localparam logic [31:0] IDENTITY = 32'h0B3D0101;
+  localparam logic [31:0] IDENTITY = 32'h0B3D0102;
 
   // ADDRESS MAP
   localparam logic [9:0] ADDRESS_ID           = 10'h000;
diff --git a/rtl/bm3d_ht.sv b/rtl/bm3d_ht.sv
index 5fc6193..b7be08d 100644
--- a/rtl/bm3d_ht.sv
+++ b/rtl/bm3d_ht.sv
@@ -396,6 +396,7 @@ module bm3d_ht #(
     .saturated_copy        (saturated_copy),
     .skipped_copy          (skipped_copy),
     .zero_weight_copy      (zero_weight_copy),
+    .presetn               (presetn),
     .clk                   (clk),
     .core_reset            (core_reset[25]),
     .band_cleared          (&bank_cleared),
diff --git a/rtl/config_sync.sv b/rtl/config_sync.sv
index adcf373..1ce0905 100644
--- a/rtl/config_sync.sv
+++ b/rtl/config_sync.sv
@@ -13,6 +13,7 @@ module config_sync (
   output logic [15:0] saturated_copy,
   output logic [15:0] skipped_copy,
   output logic [15:0] zero_weight_copy,
+  input  logic        presetn,              // APB reset pin, sampled by the core too
 
   // core side
   input  logic        clk,
@@ -84,7 +85,29 @@ module config_sync (
     .data_out (config_request_sync)
   );
 
-  assign config_take = config_request_sync & ~config_acknowledge;
+  // APB RESET AS SEEN BY THE CORE
+  // The core samples the APB reset pin itself, since the APB side can take
+  // many core cycles to act on it. An APB reset that overlaps a core reset is
+  // then seen before the core leaves its reset, and a transfer started before
+  // that reset is never taken. Release is seen one cycle later than the
+  // request's level at the same instant, so a request that the reset cleared
+  // is already gone from config_request_sync.
+  logic        apb_released_sync;
+  logic        apb_released_last;
+  logic        apb_released;
+
+  synchronizer u_apb_released_sync (
+    .clk      (clk),
+    .data_in  (presetn),
+    .data_out (apb_released_sync)
+  );
+
+  always_ff @(posedge clk) begin
+    apb_released_last <= apb_released_sync;
+  end
+
+  assign apb_released = apb_released_sync & apb_released_last;
+  assign config_take = config_request_sync & ~config_acknowledge & apb_released;
   assign count_clear = config_take & config_snapshot[60];
 
   always_ff @(posedge clk) begin
@@ -164,20 +187,14 @@ module config_sync (
     .data_out (count_acknowledge_sync)
   );
 
+  // The copy handshake also runs in core reset, so that the APB side sees
+  // CORE_READY low and the cleared counters while the core is held.
   always_ff @(posedge clk) begin
-    if (core_reset) begin
-      count_request <= 1'b0;
-    end
-    else if (~count_request & ~count_acknowledge_sync) begin
-      count_request <= 1'b1;
-    end
-    else if (count_request & count_acknowledge_sync) begin
-      count_request <= 1'b0;
-    end
+    count_request <= ~count_acknowledge_sync;
   end
 
   always_ff @(posedge clk) begin
-    if (~core_reset & ~count_request & ~count_acknowledge_sync) begin
+    if (~count_request & ~count_acknowledge_sync) begin
       count_snapshot <= {core_ready, zero_weight, skipped, saturated, frames};
     end
   end
