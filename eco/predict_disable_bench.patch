--- a/tb/bpu_ref.sv
+++ b/tb/bpu_ref.sv
@@ -249,6 +249,7 @@
 
   // registers
   logic        train_enable;
+  logic        predict_disable;
   logic [9:0]  threshold;
   logic [31:0] counter_lookups;
   logic [31:0] counter_repairs;
@@ -419,6 +420,7 @@
       request_sync_2 <= 1'b0;
       acknowledge <= 1'b0;
       train_enable <= 1'b1;
+      predict_disable <= 1'b0;
       threshold <= 10'd24;
       counter_lookups <= 32'd0;
       counted_events <= 9'd0;
@@ -785,8 +787,9 @@
       s5_sum <= s4_sum;
 
       // cycle 5: prediction, push, record
+      // the history takes the delivered direction, so it follows the path that the core fetches
       magnitude = int'(s5_sum);
-      taken = magnitude >= 0;
+      taken = magnitude >= 0 && !predict_disable;
       if (magnitude < 0)
         magnitude = -magnitude;
       confidence = (magnitude > 1023) ? 10'd1023 : 10'(magnitude);
@@ -856,8 +859,8 @@
       register_value = 32'd0;
       if (request_sync_2 && !acknowledge) begin
         case (hold_addr)
-          8'h00: register_value = 32'h42505501;
-          8'h01: register_value = {31'd0, train_enable};
+          8'h00: register_value = 32'h42505502;
+          8'h01: register_value = {30'd0, predict_disable, train_enable};
           8'h02: register_value = {22'd0, threshold};
           8'h03: register_value = {20'd0, 4'd6, 3'd0, 5'(SMALL_TABLES)};
           8'h10: register_value = counter_lookups;
@@ -894,7 +897,10 @@
 
       if (register_write) begin
         case (hold_addr)
-          8'h01: train_enable <= hold_wdata[0];
+          8'h01: begin
+            train_enable <= hold_wdata[0];
+            predict_disable <= hold_wdata[1];
+          end
           8'h02: threshold <= hold_wdata[9:0];
           8'h10: counter_lookups <= hold_wdata;
           8'h11: counter_repairs <= hold_wdata;
--- a/tb/bpu_tb.sv
+++ b/tb/bpu_tb.sv
@@ -18,6 +18,8 @@
   localparam int PROGRAM_TRIP8 = 2;
   localparam int PROGRAM_BANK = 3;
 
+  localparam bit [31:0] ID_VALUE = 32'h4250_5502;
+
   // pins
   logic clk = 1'b0;
   logic cfg_clk = 1'b0;
@@ -481,6 +483,28 @@
   bit [31:0] shadow_repairs = 0;
   bit shadow_counts_valid = 1'b1;
 
+  // PREDICT_DISABLE as the prediction pins must show it, from the CONTROL writes that the model performs
+  bit disable_expected = 1'b0;
+  bit disable_pending = 1'b0;
+  bit disable_next = 1'b0;
+  longint disable_apply_cycle = 0;
+  bit edge_watch = 1'b0;
+  longint edge_write_cycle = 0;
+  bit edge_before_taken = 1'b0;
+  int disable_set_shown = 0;
+  int disable_clear_shown = 0;
+  bit edge_report = 1'b0;
+  longint disabled_repairs = 0;
+
+  // the sum in cycle 5, delivered in the next cycle, and the direction of the last repair
+  bit stage5_seen = 1'b0;
+  bit stage5_taken = 1'b0;
+  bit stage5_push = 1'b0;
+  bit restore_direction = 1'b0;
+  bit history_check = 1'b0;
+  longint history_check_cycle = 0;
+  bit history_check_direction = 1'b0;
+
   task automatic reset_models();
     for (int t = 0; t < 64; t++) begin
       busy[t] = 1'b0;
@@ -512,6 +536,15 @@
     models_live = 1'b0;
   endtask
 
+  // a clk reset clears PREDICT_DISABLE and every write still on its way to the pins
+  task automatic reset_disable_checks();
+    disable_expected = 1'b0;
+    disable_pending = 1'b0;
+    edge_watch = 1'b0;
+    stage5_seen = 1'b0;
+    history_check = 1'b0;
+  endtask
+
   task automatic drive_idle();
     bit [31:0] value;
     lkp_valid = 1'b0;
@@ -578,6 +611,70 @@
     end
   endtask
 
+  // a CONTROL write performed in cycle W gates every prediction delivered from W + 2 on
+  task automatic check_predict_disable();
+    int slot;
+    bit delivered_taken;
+
+    if (disable_pending && cycle == disable_apply_cycle) begin
+      disable_pending = 1'b0;
+      disable_expected = disable_next;
+    end
+
+    // delivered direction against the sign of the sum in cycle 5 and the bench's own PREDICT_DISABLE
+    delivered_taken = stage5_taken && !disable_expected;
+    if (ref_prd_valid === 1'b1 && stage5_seen) begin
+      if (ref_prd_taken !== delivered_taken)
+        fail($sformatf("prd_taken %b for tag %0d, where the sum gives %b and PREDICT_DISABLE is %b",
+                       ref_prd_taken, ref_prd_tag, stage5_taken, disable_expected));
+      if (stage5_push && ref_model.repair_applied !== 1'b1 && ref_model.global_history[0] !== ref_prd_taken)
+        fail($sformatf("the history took %b for tag %0d, delivered as %b",
+                       ref_model.global_history[0], ref_prd_tag, ref_prd_taken));
+    end
+    if (history_check && cycle == history_check_cycle) begin
+      history_check = 1'b0;
+      if (ref_model.repair_applied !== 1'b1 || ref_model.global_history[0] !== history_check_direction)
+        fail($sformatf("a repair left %b as the newest history bit, the resolve gave %b",
+                       ref_model.global_history[0], history_check_direction));
+    end
+
+    // the edge is shown when the predictions delivered in W + 1 and W + 2 both have a sum that is not negative
+    if (edge_watch && cycle == edge_write_cycle + 1)
+      edge_before_taken = ref_prd_valid === 1'b1 && stage5_seen && stage5_taken;
+    if (edge_watch && cycle == edge_write_cycle + 2) begin
+      edge_watch = 1'b0;
+      slot = int'((cycle - 6) & 7);
+      if (edge_before_taken && ref_prd_valid === 1'b1 && stage5_seen && stage5_taken) begin
+        if (!pipe_valid[slot] || pipe_cycle[slot] != edge_write_cycle - 4 || ref_prd_tag !== 6'(pipe_tag[slot]))
+          fail($sformatf("the prediction in cycle %0d is not that of the lookup presented in cycle %0d",
+                         cycle, edge_write_cycle - 4));
+        if (disable_expected)
+          disable_set_shown++;
+        else
+          disable_clear_shown++;
+        if (edge_report)
+          $display("PREDICT_DISABLE %0d written in cycle %0d: first prediction changed is tag %0d, presented in cycle %0d",
+                   disable_expected, edge_write_cycle, pipe_tag[slot], edge_write_cycle - 4);
+      end
+    end
+
+    // a CONTROL write performed by the model in this cycle
+    if (ref_model.request_sync_2 === 1'b1 && ref_model.acknowledge === 1'b0 && ref_model.hold_we === 1'b1
+        && ref_model.hold_addr === 8'h01) begin
+      if (disable_pending)
+        fail("two CONTROL writes within two cycles");
+      disable_pending = 1'b1;
+      disable_next = ref_model.hold_wdata[1];
+      disable_apply_cycle = cycle + 2;
+      edge_watch = ref_model.hold_wdata[1] !== disable_expected;
+      edge_write_cycle = cycle;
+    end
+
+    stage5_seen = 1'b1;
+    stage5_taken = ref_model.s5_valid === 1'b1 && ref_model.s5_sum[11] === 1'b0;
+    stage5_push = ref_model.s5_valid === 1'b1 && ref_model.s5_live === 1'b1;
+  endtask
+
   // squash everything younger than the repaired branch
   task automatic squash_younger(input int tag, input bit taken);
     longint old_seq;
@@ -651,6 +748,7 @@
     if (!rst_n || (!test_mode && rst_high_edges < 2) || !first_reset_seen) begin
       if (!rst_n && models_live)
         reset_models();
+      reset_disable_checks();
       if (!rst_n)
         expect_on = (rst_low_edges >= (test_mode ? 1 : 3));
       if (expect_on && (ref_prd_valid !== 1'b0 || ref_prd_conf !== 10'd0 || ref_prd_tag !== 6'd0 || ref_prd_taken !== 1'b0))
@@ -697,6 +795,7 @@
       late_ignored++;
     end
 
+    check_predict_disable();
     observe();
 
     // branch unit
@@ -755,6 +854,7 @@
           outcome = branch_pred[resolve_tag];
         else if (mode == WRONG)
           outcome = !branch_pred[resolve_tag];
+        // against the delivered direction, which PREDICT_DISABLE may have made not taken
         taken = outcome;
         mispredict = outcome != branch_pred[resolve_tag];
         if (mispredict && before_site[resolve_tag] < SITES && site_kind[before_site[resolve_tag]] == LOOP && !outcome)
@@ -896,6 +996,9 @@
         window_max = head - restore_push;
       head = restore_push + 1;
       restore_pending = 1'b0;
+      history_check = 1'b1;
+      history_check_cycle = cycle + 1;
+      history_check_direction = restore_direction;
     end
     // lookups in flight still act at the end of the repair cycle, so this push precedes the squash
     slot = int'((cycle - 5) & 7);
@@ -917,6 +1020,9 @@
       restore_pending = 1'b1;
       restore_cycle = cycle + 1;
       restore_push = branch_push_head[resolve_tag];
+      restore_direction = taken;
+      if (disable_expected)
+        disabled_repairs++;
       rule_tag = (resolve_tag + 1) % 64;
       squash_younger(resolve_tag, taken);
     end
@@ -1043,7 +1149,7 @@
     if (cfg_aborted)
       return;
     if (address == 8'h01)
-      shadow_control = {31'd0, data[0]};
+      shadow_control = {30'd0, data[1:0]};
     if (address == 8'h02)
       shadow_threshold = {22'd0, data[9:0]};
     if (address == 8'h10 || address == 8'h11)
@@ -1061,7 +1167,7 @@
     bit [31:0] counts [9];
     bit [7:0] unlisted [5] = '{8'h04, 8'h0f, 8'h19, 8'h80, 8'hff};
     cfg_read(8'h00, value);
-    if (value !== 32'h4250_5501)
+    if (value !== ID_VALUE)
       fail($sformatf("ID reads %h", value));
     cfg_read(8'h01, value);
     if (value !== shadow_control)
@@ -1222,12 +1328,15 @@
     int choice;
     while (background_cfg_on) begin
       choice = main_range(0, 9);
-      if (choice < 3)
+      if (choice < 3) begin
         cfg_write(8'h02, main_range(0, 1) == 1 ? main_range(0, 60) : main_range(0, 1023));
-      else if (choice == 3)
-        cfg_write(8'h01, main_range(0, 4) == 0 ? 0 : 1);
-      else
+      end else if (choice == 3) begin
+        value = main_range(0, 4) == 0 ? 0 : 1;
+        value[1] = main_range(0, 2) == 0;
+        cfg_write(8'h01, value);
+      end else begin
         cfg_read(8'(8'h10 + main_range(0, 8)), value);
+      end
       repeat (main_range(0, 6)) @(posedge cfg_clk);
     end
   endtask
@@ -1639,6 +1748,17 @@
       fail("N1: the trainer was not both busy and idle in the repair cycles");
     cfg_write(8'h02, 32'd200);
 
+    // mispredicts and late resolves with PREDICT_DISABLE set, so the held branches resolve taken
+    cfg_write(8'h01, 32'h3);
+    late_after_repair(1'b0, WRONG);
+    mispredict_pair(3, 9, 1, 1'b1);
+    mispredict_pair(2, 4, 2, 1'b0);
+    mispredict_pair(4, 30, 5, 1'b0);
+    cfg_write(8'h01, 32'h1);
+    if (disabled_repairs == 0)
+      fail("no repair with PREDICT_DISABLE set");
+    $display("repairs with PREDICT_DISABLE set: %0d", disabled_repairs);
+
     traffic_profile(20, 0, 10, 0, 40);
     force_mode = MIXED;
     wait_cycles(600);
@@ -1685,7 +1805,7 @@
         fail($sformatf("THRESHOLD reads %h after writing %h", value, data));
       cfg_write(8'h01, data >> 7);
       cfg_read(8'h01, value);
-      if (value !== {31'd0, data[7]})
+      if (value !== {30'd0, data[8:7]})
         fail($sformatf("CONTROL reads %h after writing %h", value, data >> 7));
       cfg_read(8'h10, value);
       cfg_write(8'h00, data);
@@ -1748,6 +1868,49 @@
     cfg_write(8'h02, 32'h18);
     cfg_write(8'h01, 32'h1);
     drain(100);
+    predict_disable_edges();
+  endtask
+
+  // PREDICT_DISABLE set and cleared with a lookup in every cycle, until four edges of each kind change a prediction
+  // the write cycle follows the cfg_clk phase, so the phase moves with every write
+  task automatic predict_disable_edges();
+    localparam int EDGES = 4;
+    bit [31:0] value;
+    bit [31:0] control;
+    int set_before;
+    int clear_before;
+    int writes;
+    set_before = disable_set_shown;
+    clear_before = disable_clear_shown;
+    edge_report = 1'b1;
+    force_mode = NATURAL;
+    traffic_profile(0, 0, 6, 0, 0);
+    wait_cycles(200);
+    writes = 0;
+    while (disable_set_shown - set_before < EDGES || disable_clear_shown - clear_before < EDGES) begin
+      if (writes == 40)
+        fail($sformatf("PREDICT_DISABLE: %0d set and %0d cleared edges shown in %0d write pairs",
+                       disable_set_shown - set_before, disable_clear_shown - clear_before, writes));
+      set_cfg_phase(writes);
+      control = writes % 4 == 3 ? 32'h2 : 32'h3;
+      cfg_write(8'h01, control);
+      cfg_read(8'h01, value);
+      if (value !== control)
+        fail($sformatf("CONTROL reads %h after writing %h", value, control));
+      repeat (main_range(0, 8)) @(posedge cfg_clk);
+      set_cfg_phase(writes + 3);
+      cfg_write(8'h01, control & 32'h1);
+      repeat (main_range(0, 8)) @(posedge cfg_clk);
+      writes++;
+    end
+    edge_report = 1'b0;
+    cfg_read(8'h00, value);
+    if (value !== ID_VALUE)
+      fail($sformatf("ID reads %h", value));
+    cfg_write(8'h01, 32'h1);
+    drain(100);
+    $display("PREDICT_DISABLE: %0d set and %0d cleared edges shown in %0d write pairs",
+             disable_set_shown - set_before, disable_clear_shown - clear_before, writes);
   endtask
 
   // each reset alone in traffic, both together, and the first access after each
@@ -1759,7 +1922,9 @@
     traffic_profile(15, 0, 15, 3, 20);
     wait_cycles(500);
 
-    // rst_n alone, a register request waiting through it
+    // rst_n alone with PREDICT_DISABLE set, a register request waiting through it
+    cfg_write(8'h01, 32'h3);
+    wait_cycles(200);
     side_done = 1'b0;
     fork
       begin
@@ -1770,6 +1935,9 @@
     wait_cycles(100);
     cfg_read(8'h10, value);
     wait (side_done);
+    cfg_read(8'h01, value);
+    if (value !== 32'h1)
+      fail($sformatf("CONTROL reads %h after rst_n", value));
     traffic_profile(15, 0, 15, 3, 20);
     wait_cycles(400);
 
@@ -1779,7 +1947,7 @@
       @(posedge cfg_clk);
     #0.3;
     cfg_read(8'h00, value);
-    if (value !== 32'h4250_5501)
+    if (value !== ID_VALUE)
       fail("first access after cfg_rst_n");
     wait_cycles(300);
 
@@ -1844,7 +2012,7 @@
     join
     cfg_reset(4);
     cfg_read(8'h00, value);
-    if (value !== 32'h4250_5501)
+    if (value !== ID_VALUE)
       fail("first access after cfg_rst_n in test mode");
     wait_cycles(100);
 
