diff -ru a/rtl/bpu.v b/rtl/bpu.v
--- a/rtl/bpu.v	2026-12-25 22:05:43.495533838 +0000
+++ b/rtl/bpu.v	2026-12-25 22:05:43.634728319 +0000
@@ -43,6 +43,8 @@
   wire [9:0] threshold;
   wire train_enable;
   wire predict_disable;
+  wire train_mispredict_only;
+  wire predict_low;
   reg [7:0] walk;
 
   wire valid_1;
@@ -161,6 +163,7 @@
     .threshold(threshold),
     .train_enable(train_enable),
     .predict_disable(predict_disable),
+    .train_mispredict_only(train_mispredict_only),
     .event_lookup(valid_1),
     .event_repair(repair),
     .event_trained(start),
@@ -376,6 +379,10 @@
     .low_confidence(low_confidence)
   );
 
+  // CONTROL.TRAIN_MISPREDICT_ONLY clears the low-confidence flag that the record keeps for a prediction
+  // formed while it is set, so that only a mispredict trains that prediction
+  assign predict_low = low_confidence & ~train_mispredict_only;
+
   // records, resolve and repair
   bpu_record u_record (
     .clk(clk),
@@ -400,7 +407,7 @@
     .predict(live_5),
     .predict_tag(tag_5),
     .predict_pointer(head[2:0]),
-    .predict_low(low_confidence),
+    .predict_low(predict_low),
     .predicted_set(live_6),
     .predicted_tag(tag_6),
     .trainer_idle(trainer_idle),
diff -ru a/rtl/bpu_regs.v b/rtl/bpu_regs.v
--- a/rtl/bpu_regs.v	2026-12-25 22:05:43.495592969 +0000
+++ b/rtl/bpu_regs.v	2026-12-25 22:05:43.634520080 +0000
@@ -12,6 +12,7 @@
   output reg [9:0] threshold,
   output reg train_enable,
   output reg predict_disable,
+  output reg train_mispredict_only,
   input event_lookup,
   input event_repair,
   input event_trained,
@@ -20,7 +21,7 @@
   input event_large_skipped
 );
 
-  localparam [31:0] IDENTIFICATION = 32'h42505502;
+  localparam [31:0] IDENTIFICATION = 32'h42505503;
   localparam [31:0] LATENCY = 6;
   localparam [31:0] CONFIGURATION = (LATENCY << 8) | SMALL_TABLES;
 
@@ -59,11 +60,13 @@
     if (reset) begin
       train_enable <= 1'b1;
       predict_disable <= 1'b0;
+      train_mispredict_only <= 1'b0;
       threshold <= 10'd24;
     end else if (write) begin
       if (hold_addr == 8'h01) begin
         train_enable <= hold_wdata[0];
         predict_disable <= hold_wdata[1];
+        train_mispredict_only <= hold_wdata[2];
       end
       if (hold_addr == 8'h02) begin
         threshold <= hold_wdata[9:0];
@@ -104,7 +107,7 @@
   always @(*) begin
     case (hold_addr)
       8'h00: register_value = IDENTIFICATION;
-      8'h01: register_value = {30'd0, predict_disable, train_enable};
+      8'h01: register_value = {29'd0, train_mispredict_only, predict_disable, train_enable};
       8'h02: register_value = {22'd0, threshold};
       8'h03: register_value = CONFIGURATION;
       8'h10, 8'h11, 8'h12, 8'h13, 8'h14, 8'h15, 8'h16, 8'h17, 8'h18: register_value = counter_values[32*hold_addr[3:0] +: 32];
