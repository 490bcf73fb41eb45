--- a/rtl/bpu.v
+++ b/rtl/bpu.v
@@ -42,6 +42,7 @@
   wire [31:0] read_data;
   wire [9:0] threshold;
   wire train_enable;
+  wire predict_disable;
   reg [7:0] walk;
 
   wire valid_1;
@@ -159,6 +160,7 @@
     .read_data(read_data),
     .threshold(threshold),
     .train_enable(train_enable),
+    .predict_disable(predict_disable),
     .event_lookup(valid_1),
     .event_repair(repair),
     .event_trained(start),
@@ -365,6 +367,7 @@
     .valid_5(valid_5),
     .tag_5(tag_5),
     .threshold(threshold),
+    .predict_disable(predict_disable),
     .prd_valid(prd_valid),
     .prd_taken(prd_taken),
     .prd_conf(prd_conf),
--- a/rtl/bpu_regs.v
+++ b/rtl/bpu_regs.v
@@ -11,6 +11,7 @@
   output reg [31:0] read_data,
   output reg [9:0] threshold,
   output reg train_enable,
+  output reg predict_disable,
   input event_lookup,
   input event_repair,
   input event_trained,
@@ -19,7 +20,7 @@
   input event_large_skipped
 );
 
-  localparam [31:0] IDENTIFICATION = 32'h42505501;
+  localparam [31:0] IDENTIFICATION = 32'h42505502;
   localparam [31:0] LATENCY = 6;
   localparam [31:0] CONFIGURATION = (LATENCY << 8) | SMALL_TABLES;
 
@@ -57,10 +58,12 @@
   always @(posedge clk) begin
     if (reset) begin
       train_enable <= 1'b1;
+      predict_disable <= 1'b0;
       threshold <= 10'd24;
     end else if (write) begin
       if (hold_addr == 8'h01) begin
         train_enable <= hold_wdata[0];
+        predict_disable <= hold_wdata[1];
       end
       if (hold_addr == 8'h02) begin
         threshold <= hold_wdata[9:0];
@@ -101,7 +104,7 @@
   always @(*) begin
     case (hold_addr)
       8'h00: register_value = IDENTIFICATION;
-      8'h01: register_value = {31'd0, train_enable};
+      8'h01: register_value = {30'd0, predict_disable, train_enable};
       8'h02: register_value = {22'd0, threshold};
       8'h03: register_value = CONFIGURATION;
       8'h10, 8'h11, 8'h12, 8'h13, 8'h14, 8'h15, 8'h16, 8'h17, 8'h18: register_value = counter_values[32*hold_addr[3:0] +: 32];
--- a/rtl/bpu_sum.v
+++ b/rtl/bpu_sum.v
@@ -8,6 +8,7 @@
   input valid_5,
   input [5:0] tag_5,
   input [9:0] threshold,
+  input predict_disable,
   output reg prd_valid,
   output reg prd_taken,
   output reg [9:0] prd_conf,
@@ -69,7 +70,9 @@
   end
 
   // cycle 5: sign, magnitude and threshold
-  assign taken = ~sum[11];
+  // A disabled prediction is not taken both at the pins and in the speculative history, so that the
+  // history follows the path that the core fetches.
+  assign taken = ~sum[11] & ~predict_disable;
   assign magnitude = sum[11] ? 12'd0 - sum : sum;
   assign confidence = |magnitude[11:10] ? 10'd1023 : magnitude[9:0];
   assign low_confidence = confidence < threshold;
