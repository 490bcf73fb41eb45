--- a/tb/bpu_ref.sv
+++ b/tb/bpu_ref.sv
@@ -250,6 +250,7 @@
   // registers
   logic        train_enable;
   logic        predict_disable;
+  logic        train_mispredict_only;
   logic [9:0]  threshold;
   logic [31:0] counter_lookups;
   logic [31:0] counter_repairs;
@@ -421,6 +422,7 @@
       acknowledge <= 1'b0;
       train_enable <= 1'b1;
       predict_disable <= 1'b0;
+      train_mispredict_only <= 1'b0;
       threshold <= 10'd24;
       counter_lookups <= 32'd0;
       counted_events <= 9'd0;
@@ -803,7 +805,8 @@
         global_history <= {global_history[62:0], taken};
         path_history <= {path_history[26:0], s5_path_bits};
         push_pointer[s5_tag] <= head;
-        record_low_confidence[s5_tag] <= confidence < threshold;
+        // TRAIN_MISPREDICT_ONLY clears the flag when the prediction is formed, not when it resolves
+        record_low_confidence[s5_tag] <= confidence < threshold && !train_mispredict_only;
       end
 
       tag_predicted <= predicted_next;
@@ -859,8 +862,8 @@
       register_value = 32'd0;
       if (request_sync_2 && !acknowledge) begin
         case (hold_addr)
-          8'h00: register_value = 32'h42505502;
-          8'h01: register_value = {30'd0, predict_disable, train_enable};
+          8'h00: register_value = 32'h42505503;
+          8'h01: register_value = {29'd0, train_mispredict_only, predict_disable, train_enable};
           8'h02: register_value = {22'd0, threshold};
           8'h03: register_value = {20'd0, 4'd6, 3'd0, 5'(SMALL_TABLES)};
           8'h10: register_value = counter_lookups;
@@ -900,6 +903,7 @@
           8'h01: begin
             train_enable <= hold_wdata[0];
             predict_disable <= hold_wdata[1];
+            train_mispredict_only <= hold_wdata[2];
           end
           8'h02: threshold <= hold_wdata[9:0];
           8'h10: counter_lookups <= hold_wdata;
--- a/tb/bpu_tb.sv
+++ b/tb/bpu_tb.sv
@@ -18,7 +18,7 @@
   localparam int PROGRAM_TRIP8 = 2;
   localparam int PROGRAM_BANK = 3;
 
-  localparam bit [31:0] ID_VALUE = 32'h4250_5502;
+  localparam bit [31:0] ID_VALUE = 32'h4250_5503;
 
   // pins
   logic clk = 1'b0;
@@ -121,6 +121,7 @@
   longint cycle = 0;
   string test_name = "workload";
   int seed = 1;
+  int seeds = 1;
   real period_ns = 1.25;
   real cfg_offset_ns = 0.3;
   bit setup_done = 1'b0;
@@ -199,6 +200,34 @@
     end
   end
 
+  // in test=regport_phase the offset grows by a fixed step in every cfg_clk cycle, so that cfg_clk runs at k clk
+  // periods plus the step and its edges drift through the clk period. Offsets that would put a cfg_clk edge within
+  // a few picoseconds of a clk edge are skipped, because the order of two edges at one time is the simulator's.
+  localparam longint DRIFT_STEP_PS = 37;
+  localparam longint EDGE_GUARD_PS = 4;
+  bit cfg_drift = 1'b0;
+  longint drift_offset_ps = 0;
+  longint cfg_last_rise_ps = 0;
+
+  function automatic longint clk_edge_distance(input longint at_ps);
+    longint residue;
+    longint to_fall;
+    longint to_rise;
+    residue = at_ps % period_ps;
+    to_fall = residue < period_ps - residue ? residue : period_ps - residue;
+    to_rise = residue > period_ps / 2 ? residue - period_ps / 2 : period_ps / 2 - residue;
+    return to_fall < to_rise ? to_fall : to_rise;
+  endfunction
+
+  function automatic longint next_drift_offset(input longint offset, input longint high_ps);
+    longint next;
+    next = offset;
+    do
+      next = (next + DRIFT_STEP_PS) % period_ps;
+    while (clk_edge_distance(next) < EDGE_GUARD_PS || clk_edge_distance(next + high_ps) < EDGE_GUARD_PS);
+    return next;
+  endfunction
+
   // cfg_clk rises where its offset against the clk period says, so a new offset sweeps the phase
   // the generator keeps its own time, since $realtime after fractional delays is not exact in every simulator
   initial begin
@@ -210,9 +239,15 @@
     wait (setup_done);
     high_ps = cfg_period_ps / 2;
     forever begin
-      offset_ps = longint'(cfg_offset_ns * 1000.0);
+      if (cfg_drift) begin
+        drift_offset_ps = next_drift_offset(drift_offset_ps, high_ps);
+        offset_ps = drift_offset_ps;
+      end else begin
+        offset_ps = longint'(cfg_offset_ns * 1000.0);
+      end
       rise_ps = ((now_ps + cfg_period_ps - high_ps - offset_ps + period_ps - 1) / period_ps) * period_ps + offset_ps;
       #(real'(rise_ps - now_ps) / 1000.0) cfg_clk = 1'b1;
+      cfg_last_rise_ps = rise_ps;
       #(real'(high_ps) / 1000.0) cfg_clk = 1'b0;
       now_ps = rise_ps + high_ps;
     end
@@ -524,6 +559,35 @@
   bit edge_report = 1'b0;
   longint disabled_repairs = 0;
 
+  // TRAIN_MISPREDICT_ONLY and THRESHOLD as the record must take them at the prediction, and TRAIN_ENABLE as the
+  // resolves must see it, all from the register writes that the model performs
+  bit mispredict_only_expected = 1'b0;
+  bit mispredict_only_next = 1'b0;
+  bit train_expected = 1'b1;
+  bit train_next = 1'b1;
+  bit train_pending = 1'b0;
+  longint train_apply_cycle = 0;
+  bit [9:0] threshold_expected = 10'd24;
+  bit [9:0] threshold_next = 10'd24;
+  bit threshold_pending = 1'b0;
+  longint threshold_apply_cycle = 0;
+  bit control_write_seen = 1'b0;
+  longint control_write_cycle = 0;
+  bit [2:0] control_write_value = 3'd0;
+  longint flags_checked = 0;
+  longint pendings_checked = 0;
+
+  // the low-confidence flag of each branch's record, its confidence, and TRAIN_ENABLE at its resolve
+  bit branch_flag [64];
+  bit branch_flag_known [64];
+  int branch_conf [64];
+  bit branch_resolve_train [64];
+
+  // the pending state that an accepted resolve must leave, checked in the next cycle
+  bit pending_check = 1'b0;
+  int pending_check_tag = 0;
+  bit pending_check_value = 1'b0;
+
   // the sum in cycle 5, delivered in the next cycle, and the direction of the last repair
   bit stage5_seen = 1'b0;
   bit stage5_taken = 1'b0;
@@ -571,6 +635,12 @@
     edge_watch = 1'b0;
     stage5_seen = 1'b0;
     history_check = 1'b0;
+    mispredict_only_expected = 1'b0;
+    train_expected = 1'b1;
+    train_pending = 1'b0;
+    threshold_expected = 10'd24;
+    threshold_pending = 1'b0;
+    pending_check = 1'b0;
   endtask
 
   task automatic drive_idle();
@@ -629,6 +699,7 @@
 
     if (busy[ref_prd_tag] && branch_seq[ref_prd_tag] == pipe_seq[found]) begin
       branch_pred[ref_prd_tag] = ref_prd_taken;
+      branch_conf[ref_prd_tag] = int'(ref_prd_conf);
       branch_delivered[ref_prd_tag] = 1'b1;
     end else begin
       for (int i = 0; i < 64; i++)
@@ -643,10 +714,20 @@
   task automatic check_predict_disable();
     int slot;
     bit delivered_taken;
+    bit flag;
 
     if (disable_pending && cycle == disable_apply_cycle) begin
       disable_pending = 1'b0;
       disable_expected = disable_next;
+      mispredict_only_expected = mispredict_only_next;
+    end
+    if (train_pending && cycle == train_apply_cycle) begin
+      train_pending = 1'b0;
+      train_expected = train_next;
+    end
+    if (threshold_pending && cycle == threshold_apply_cycle) begin
+      threshold_pending = 1'b0;
+      threshold_expected = threshold_next;
     end
 
     // delivered direction against the sign of the sum in cycle 5 and the bench's own PREDICT_DISABLE
@@ -658,6 +739,18 @@
       if (stage5_push && ref_model.repair_applied !== 1'b1 && ref_model.global_history[0] !== ref_prd_taken)
         fail($sformatf("the history took %b for tag %0d, delivered as %b",
                        ref_model.global_history[0], ref_prd_tag, ref_prd_taken));
+
+      // the record's flag from the delivered confidence, THRESHOLD and TRAIN_MISPREDICT_ONLY of the prediction
+      if (stage5_push) begin
+        flag = int'(ref_prd_conf) < int'(threshold_expected) && !mispredict_only_expected;
+        if (ref_model.record_low_confidence[ref_prd_tag] !== flag)
+          fail($sformatf("the record of tag %0d keeps low confidence %b, where prd_conf %0d, THRESHOLD %0d and TRAIN_MISPREDICT_ONLY %b give %b",
+                         ref_prd_tag, ref_model.record_low_confidence[ref_prd_tag], ref_prd_conf, threshold_expected,
+                         mispredict_only_expected, flag));
+        branch_flag[ref_prd_tag] = flag;
+        branch_flag_known[ref_prd_tag] = 1'b1;
+        flags_checked++;
+      end
     end
     if (history_check && cycle == history_check_cycle) begin
       history_check = 1'b0;
@@ -696,6 +789,19 @@
       disable_apply_cycle = cycle + 2;
       edge_watch = ref_model.hold_wdata[1] !== disable_expected;
       edge_write_cycle = cycle;
+      mispredict_only_next = ref_model.hold_wdata[2];
+      train_next = ref_model.hold_wdata[0];
+      train_pending = 1'b1;
+      train_apply_cycle = cycle + 1;
+      control_write_seen = 1'b1;
+      control_write_cycle = cycle;
+      control_write_value = ref_model.hold_wdata[2:0];
+    end
+    if (ref_model.request_sync_2 === 1'b1 && ref_model.acknowledge === 1'b0 && ref_model.hold_we === 1'b1
+        && ref_model.hold_addr === 8'h02) begin
+      threshold_pending = 1'b1;
+      threshold_next = ref_model.hold_wdata[9:0];
+      threshold_apply_cycle = cycle + 2;
     end
 
     stage5_seen = 1'b1;
@@ -823,6 +929,15 @@
       late_ignored++;
     end
 
+    // an accepted resolve schedules an update from the mispredict, the record's flag and TRAIN_ENABLE alone
+    if (pending_check) begin
+      pending_check = 1'b0;
+      if (ref_model.tag_pending[pending_check_tag] !== pending_check_value)
+        fail($sformatf("tag %0d is %0s pending after its resolve", pending_check_tag,
+                       pending_check_value ? "not" : "still"));
+      pendings_checked++;
+    end
+
     check_predict_disable();
     observe();
 
@@ -885,6 +1000,12 @@
         // against the delivered direction, which PREDICT_DISABLE may have made not taken
         taken = outcome;
         mispredict = outcome != branch_pred[resolve_tag];
+        if (!branch_flag_known[resolve_tag])
+          fail($sformatf("tag %0d resolved without a record flag seen at its prediction", resolve_tag));
+        pending_check = 1'b1;
+        pending_check_tag = resolve_tag;
+        pending_check_value = train_expected && (mispredict || branch_flag[resolve_tag]);
+        branch_resolve_train[resolve_tag] = train_expected;
         if (mispredict && before_site[resolve_tag] < SITES && site_kind[before_site[resolve_tag]] == LOOP && !outcome)
           loop_exit_misses++;
       end else begin
@@ -974,6 +1095,7 @@
       branch_pred[tag] = 1'b0;
       branch_delivered[tag] = 1'b0;
       branch_pushed[tag] = 1'b0;
+      branch_flag_known[tag] = 1'b0;
       branch_site[tag] = site;
       branch_plan[tag] = cycle + 6 + fetch_range(delay_min, delay_max);
       if (long_percent > 0 && fetch_chance(long_percent))
@@ -1177,7 +1299,7 @@
     if (cfg_aborted)
       return;
     if (address == 8'h01)
-      shadow_control = {30'd0, data[1:0]};
+      shadow_control = {29'd0, data[2:0]};
     if (address == 8'h02)
       shadow_threshold = {22'd0, data[9:0]};
     if (address == 8'h10 || address == 8'h11)
@@ -1350,10 +1472,12 @@
 
   // register traffic beside the lookups
   bit background_cfg_on = 1'b0;
+  bit background_busy = 1'b0;
 
   task automatic background_registers();
     bit [31:0] value;
     int choice;
+    background_busy = 1'b1;
     while (background_cfg_on) begin
       choice = main_range(0, 9);
       if (choice < 3) begin
@@ -1367,6 +1491,7 @@
       end
       repeat (main_range(0, 6)) @(posedge cfg_clk);
     end
+    background_busy = 1'b0;
   endtask
 
   task automatic set_cfg_phase(input int step);
@@ -1833,7 +1958,7 @@
         fail($sformatf("THRESHOLD reads %h after writing %h", value, data));
       cfg_write(8'h01, data >> 7);
       cfg_read(8'h01, value);
-      if (value !== {30'd0, data[8:7]})
+      if (value !== {29'd0, data[9:7]})
         fail($sformatf("CONTROL reads %h after writing %h", value, data >> 7));
       cfg_read(8'h10, value);
       cfg_write(8'h00, data);
@@ -2277,11 +2402,358 @@
     side_done = 1'b1;
   endtask
 
-  initial begin
-    void'($value$plusargs("test=%s", test_name));
-    void'($value$plusargs("seed=%d", seed));
-    void'($value$plusargs("period_ns=%f", period_ns));
-    derive_counts();
+  // TRAIN_MISPREDICT_ONLY edge: a burst with a lookup in every cycle starts when the CONTROL request rises, so the
+  // write lands inside it. THRESHOLD is 1023 and every branch resolves as predicted, so each branch trains exactly
+  // when its record keeps the flag, and TRAINED shows the first lookup that the write reaches.
+  int mispredict_only_set_shown = 0;
+  int mispredict_only_clear_shown = 0;
+
+  task automatic mispredict_only_edge(input bit set, input bit prediction_off, input bit enable, input int phase);
+    bit [31:0] control;
+    bit [31:0] before_control;
+    bit [31:0] trained_before;
+    bit [31:0] dropped_before;
+    bit [31:0] trained_after;
+    bit [31:0] dropped_after;
+    int threshold;
+    int burst;
+    int first;
+    int tag;
+    int expected;
+    int expected_tags [64];
+    int before_tag;
+    int first_tag;
+    bit before_trained;
+    bit first_trained;
+    longint write_cycle;
+    bit applies;
+
+    control = {29'd0, set, prediction_off, enable};
+    before_control = {29'd0, !set, prediction_off, enable};
+    drain(20);
+    if (shadow_control !== before_control) begin
+      cfg_write(8'h01, before_control);
+      drain(20);
+    end
+    wait_trainer_idle();
+    cfg_read(8'h12, trained_before);
+    cfg_read(8'h13, dropped_before);
+    threshold = int'(shadow_threshold[9:0]);
+
+    // with TRAIN_ENABLE at 0 all branches but the first two wait until it is 1 again, so that their flags show
+    set_cfg_phase(phase);
+    burst = 2 * cfg_cycles + 12;
+    first = next_tag;
+    hold_mask = '0;
+    if (!enable)
+      for (int i = 2; i < burst; i++)
+        hold_mask[(first + i) % 64] = 1'b1;
+    force_mode = CORRECT;
+    control_write_seen = 1'b0;
+    started_count = 0;
+    started_watch = 1'b1;
+    fork
+      cfg_write(8'h01, control);
+      begin
+        @(cfg_raised);
+        traffic_profile(0, 0, 6, 0, 0);
+        fetch_budget = burst;
+      end
+    join
+    while (fetch_budget != 0)
+      @(posedge clk);
+    if (!control_write_seen || control_write_value !== control[2:0])
+      fail("TRAIN_MISPREDICT_ONLY: no CONTROL write performed during the burst");
+    write_cycle = control_write_cycle;
+    if (!enable) begin
+      cfg_write(8'h01, control | 32'h1);
+      for (int i = 0; i < burst; i++)
+        branch_held[(first + i) % 64] = 1'b0;
+    end
+    drain(20);
+    wait_trainer_idle();
+    started_watch = 1'b0;
+    cfg_read(8'h12, trained_after);
+    cfg_read(8'h13, dropped_after);
+
+    // the lookup sampled at the end of W - 4 is the first whose prediction is formed after the write
+    expected = 0;
+    before_tag = -1;
+    first_tag = -1;
+    for (int i = 0; i < burst; i++) begin
+      tag = (first + i) % 64;
+      applies = branch_cycle[tag] >= write_cycle - 4;
+      if (branch_cycle[tag] == write_cycle - 5)
+        before_tag = tag;
+      if (branch_cycle[tag] == write_cycle - 4)
+        first_tag = tag;
+      if (branch_resolve_train[tag] && branch_conf[tag] < threshold && (applies ? !set : set)) begin
+        expected_tags[expected] = tag;
+        expected++;
+      end
+    end
+    if (before_tag < 0 || first_tag < 0)
+      fail($sformatf("TRAIN_MISPREDICT_ONLY written in cycle %0d: no lookups in cycles %0d and %0d",
+                     write_cycle, write_cycle - 5, write_cycle - 4));
+    if (branch_conf[before_tag] >= threshold || branch_conf[first_tag] >= threshold
+        || !branch_resolve_train[before_tag] || !branch_resolve_train[first_tag])
+      fail("TRAIN_MISPREDICT_ONLY: the branches next to the edge cannot show it");
+    if (trained_after - trained_before != expected)
+      fail($sformatf("TRAIN_MISPREDICT_ONLY %0d written in cycle %0d: TRAINED grew by %0d, expected %0d",
+                     set, write_cycle, trained_after - trained_before, expected));
+    if (dropped_after != dropped_before)
+      fail($sformatf("TRAIN_MISPREDICT_ONLY: DROPPED grew by %0d", dropped_after - dropped_before));
+    if (started_count != expected)
+      fail($sformatf("TRAIN_MISPREDICT_ONLY: %0d updates started in the model, expected %0d", started_count, expected));
+    before_trained = 1'b0;
+    first_trained = 1'b0;
+    for (int i = 0; i < expected; i++) begin
+      if (started_tag[i] != expected_tags[i])
+        fail($sformatf("TRAIN_MISPREDICT_ONLY: update %0d started for tag %0d, expected %0d", i, started_tag[i],
+                       expected_tags[i]));
+      if (started_tag[i] == before_tag)
+        before_trained = 1'b1;
+      if (started_tag[i] == first_tag)
+        first_trained = 1'b1;
+    end
+    if (before_trained != set || first_trained == set)
+      fail("TRAIN_MISPREDICT_ONLY: the edge is not between the lookups of W - 5 and W - 4");
+    if (set)
+      mispredict_only_set_shown++;
+    else
+      mispredict_only_clear_shown++;
+    $display("TRAIN_MISPREDICT_ONLY %0d with PREDICT_DISABLE %0d and TRAIN_ENABLE %0d, written in cycle %0d: tag %0d of cycle %0d trained %0d, tag %0d of cycle %0d trained %0d, TRAINED grew by %0d for %0d lookups",
+             set, prediction_off, enable, write_cycle, before_tag, write_cycle - 5, before_trained, first_tag, write_cycle - 4,
+             first_trained, trained_after - trained_before, burst);
+  endtask
+
+  // branches looked up and resolved one at a time, each counted in TRAINED by the rule of the interface
+  task automatic single_branches(input int count, input int mode, output int trained);
+    bit [31:0] trained_before;
+    bit [31:0] trained_after;
+    int tag;
+    int expected;
+    drain(10);
+    wait_trainer_idle();
+    cfg_read(8'h12, trained_before);
+    expected = 0;
+    for (int i = 0; i < count; i++) begin
+      tag = next_tag;
+      hold_mask = 64'h1 << tag;
+      force_mode = CORRECT;
+      traffic_profile(0, 0, 0, 0, 0);
+      fetch_budget = 1;
+      wait_delivered(tag);
+      resolve_now(tag, mode);
+      drain(10);
+      if (shadow_control[0] && (mode == WRONG || (branch_conf[tag] < int'(shadow_threshold[9:0]) && !shadow_control[2])))
+        expected++;
+    end
+    wait_trainer_idle();
+    cfg_read(8'h12, trained_after);
+    if (trained_after - trained_before != expected)
+      fail($sformatf("CONTROL %h: TRAINED grew by %0d over %0d single branches, expected %0d", shadow_control,
+                     trained_after - trained_before, count, expected));
+    trained = expected;
+  endtask
+
+  // a burst with a lookup in every cycle, all resolved as predicted
+  task automatic correct_burst(input int count, output int trained);
+    bit [31:0] trained_before;
+    bit [31:0] trained_after;
+    int first;
+    int expected;
+    drain(10);
+    wait_trainer_idle();
+    cfg_read(8'h12, trained_before);
+    first = next_tag;
+    force_mode = CORRECT;
+    traffic_profile(0, 0, 6, 0, 0);
+    fetch_budget = count;
+    while (fetch_budget != 0)
+      @(posedge clk);
+    drain(20);
+    wait_trainer_idle();
+    cfg_read(8'h12, trained_after);
+    expected = 0;
+    for (int i = 0; i < count; i++)
+      if (branch_resolve_train[(first + i) % 64] && branch_flag[(first + i) % 64])
+        expected++;
+    if (trained_after - trained_before != expected)
+      fail($sformatf("CONTROL %h: TRAINED grew by %0d over a burst of %0d, expected %0d", shadow_control,
+                     trained_after - trained_before, count, expected));
+    trained = expected;
+  endtask
+
+  task automatic test_mispredict_only();
+    bit [31:0] value;
+    int wrong_trained;
+    int correct_trained;
+    build_program(PROGRAM_MIXED);
+    force_mode = NATURAL;
+    traffic_profile(10, 0, 10, 0, 0);
+    wait_cycles(400);
+    drain(20);
+    cfg_write(8'h02, 32'h3ff);
+
+    // both edges with PREDICT_DISABLE and TRAIN_ENABLE in each combination
+    for (int combination = 0; combination < 4; combination++) begin
+      mispredict_only_edge(1'b1, combination[1], !combination[0], 2 * combination);
+      mispredict_only_edge(1'b0, combination[1], !combination[0], 2 * combination + 1);
+    end
+
+    // with the bit set a mispredict still trains and a correct prediction does not, unless TRAIN_ENABLE is 0
+    for (int combination = 0; combination < 4; combination++) begin
+      cfg_write(8'h01, {29'd0, 1'b1, combination[1] == 1'b1, combination[0] == 1'b0});
+      single_branches(3, WRONG, wrong_trained);
+      single_branches(3, CORRECT, correct_trained);
+      if (correct_trained != 0 || wrong_trained != (combination[0] == 1'b0 ? 3 : 0))
+        fail($sformatf("CONTROL %h: %0d mispredicted and %0d correct branches trained", shadow_control, wrong_trained,
+                       correct_trained));
+      $display("CONTROL %h: 3 mispredicted branches trained %0d, 3 correct ones %0d", shadow_control, wrong_trained,
+               correct_trained);
+    end
+    cfg_write(8'h01, 32'h1);
+    single_branches(3, CORRECT, correct_trained);
+    if (correct_trained != 3)
+      fail($sformatf("CONTROL 1: %0d of 3 correct branches with low confidence trained", correct_trained));
+
+    // rst_n in traffic with the bit set: CONTROL reads 0x1 afterwards and the bit applies no more
+    cfg_write(8'h01, 32'h5);
+    force_mode = NATURAL;
+    traffic_profile(10, 0, 10, 0, 20);
+    wait_cycles(200);
+    clk_reset(260);
+    wait_clk_out_of_reset();
+    traffic_profile(10, 0, 10, 0, 20);
+    cfg_read(8'h01, value);
+    if (value !== 32'h1)
+      fail($sformatf("CONTROL reads %h after rst_n with TRAIN_MISPREDICT_ONLY set", value));
+    cfg_write(8'h02, 32'h3ff);
+    correct_burst(2 * cfg_cycles + 12, correct_trained);
+    if (correct_trained != 2 * cfg_cycles + 12)
+      fail($sformatf("after rst_n %0d of %0d correct branches with low confidence trained", correct_trained,
+                     2 * cfg_cycles + 12));
+    $display("after rst_n with TRAIN_MISPREDICT_ONLY set: CONTROL reads 1, %0d of %0d correct branches trained",
+             correct_trained, 2 * cfg_cycles + 12);
+
+    // random CONTROL and THRESHOLD writes in traffic with mispredicts, held branches and late resolves
+    force_mode = MIXED;
+    wrong_percent = 20;
+    traffic_profile(15, 0, 20, 5, 30);
+    for (int i = 0; i < 24; i++) begin
+      value = 32'(main_range(0, 7));
+      if (main_range(0, 3) != 0)
+        value[0] = 1'b1;
+      if (i % 6 == 2)
+        hold_mask[(next_tag + 7) % 64] = 1'b1;
+      cfg_write(8'h01, value);
+      if (i % 3 == 0)
+        cfg_write(8'h02, main_range(0, 1) == 1 ? main_range(0, 60) : main_range(0, 1023));
+      repeat (main_range(0, 8)) @(posedge cfg_clk);
+      if (i % 6 == 5)
+        for (int t = 0; t < 64; t++)
+          branch_held[t] = 1'b0;
+    end
+    cfg_write(8'h01, 32'h1);
+    drain(200);
+
+    if (mispredict_only_set_shown < 4 || mispredict_only_clear_shown < 4)
+      fail($sformatf("TRAIN_MISPREDICT_ONLY: %0d set and %0d cleared edges shown", mispredict_only_set_shown,
+                     mispredict_only_clear_shown));
+    $display("TRAIN_MISPREDICT_ONLY: %0d set and %0d cleared edges shown, %0d record flags and %0d resolves checked",
+             mispredict_only_set_shown, mispredict_only_clear_shown, flags_checked, pendings_checked);
+  endtask
+
+  // phase of each crossing in test=regport_phase, from the cfg_clk edge that captures a request to the next clk edge,
+  // and from a clk edge to the cfg_clk edge that first samples the acknowledge
+  localparam int PHASE_BINS = 16;
+  bit [PHASE_BINS-1:0] request_phases = '0;
+  bit [PHASE_BINS-1:0] acknowledge_phases = '0;
+  bit request_seen = 1'b0;
+  bit acknowledge_seen = 1'b0;
+
+  always @(negedge cfg_clk) begin
+    longint to_clk;
+    if (setup_done && cfg_drift) begin
+      to_clk = ((period_ps / 2 - cfg_last_rise_ps) % period_ps + period_ps) % period_ps;
+      if (ref_model.request === 1'b1 && !request_seen)
+        request_phases[int'(to_clk * PHASE_BINS / period_ps)] = 1'b1;
+      if (ref_model.acknowledge_sync_1 === 1'b1 && !acknowledge_seen)
+        acknowledge_phases[int'((period_ps - to_clk) % period_ps * PHASE_BINS / period_ps)] = 1'b1;
+      request_seen = ref_model.request === 1'b1;
+      acknowledge_seen = ref_model.acknowledge_sync_1 === 1'b1;
+    end
+  end
+
+  // register transfers while cfg_clk drifts against clk, until both crossings have met every sixteenth of the period
+  task automatic test_regport_phase();
+    bit [31:0] value;
+    bit [31:0] data;
+    int transfers;
+    bit back_to_back;
+    build_program(PROGRAM_MIXED);
+    force_mode = NATURAL;
+    traffic_profile(20, 0, 10, 0, 20);
+    drift_offset_ps = longint'(cfg_offset_ns * 1000.0);
+    cfg_drift = 1'b1;
+    transfers = 0;
+    while (transfers < 64 || request_phases != '1 || acknowledge_phases != '1) begin
+      if (transfers == 600)
+        fail($sformatf("register port phases not all met in 600 transfers: request %b, acknowledge %b",
+                       request_phases, acknowledge_phases));
+      back_to_back = main_range(0, 3) == 0;
+      cfg_keep_request = back_to_back;
+      cfg_skew = main_range(0, 3) == 0;
+      data = next_random(rng_main);
+      case (main_range(0, 9))
+        0, 1: cfg_write(8'h02, data);
+        2: begin
+          if (main_range(0, 3) != 0)
+            data[0] = 1'b1;
+          cfg_write(8'h01, data);
+        end
+        3: begin
+          cfg_read(8'h00, value);
+          if (value !== ID_VALUE)
+            fail($sformatf("ID reads %h", value));
+        end
+        4: begin
+          cfg_read(8'h01, value);
+          if (value !== shadow_control)
+            fail($sformatf("CONTROL reads %h, written %h", value, shadow_control));
+        end
+        5: begin
+          cfg_read(8'h02, value);
+          if (value !== shadow_threshold)
+            fail($sformatf("THRESHOLD reads %h, written %h", value, shadow_threshold));
+        end
+        6: begin
+          cfg_read(8'h03, value);
+          if (value[31:12] !== 0 || value[11:8] !== 4'd6 || value[7:5] !== 0 || value[4:0] < 8 || value[4:0] > 16)
+            fail($sformatf("CONFIG reads %h", value));
+        end
+        default: cfg_read(8'(8'h10 + main_range(0, 8)), value);
+      endcase
+      transfers++;
+      if (!back_to_back)
+        repeat (main_range(0, 3)) @(posedge cfg_clk);
+    end
+    cfg_keep_request = 1'b0;
+    cfg_skew = 1'b0;
+    cfg_read(8'h00, value);
+    if (value !== ID_VALUE)
+      fail($sformatf("ID reads %h", value));
+    $display("register port with cfg_clk at %0d clk periods plus %0d ps: %0d transfers, request and acknowledge met all %0d phases",
+             cfg_cycles, DRIFT_STEP_PS, transfers, PHASE_BINS);
+    cfg_write(8'h01, 32'h1);
+    drain(100);
+  endtask
+
+  // random streams, cfg_clk phase and branch state of a run, from its seed
+  longint start_cycle = 0;
+
+  task automatic start_run();
     rng_fetch = 32'h9e37_79b9 ^ (32'(seed) * 32'h0101_0101);
     rng_main = 32'h85eb_ca6b ^ (32'(seed) * 32'h0001_0001);
     rng_cfg = 32'hc2b2_ae35 ^ 32'(seed);
@@ -2294,6 +2766,7 @@
       candidate[t] = 1'b0;
       late_valid[t] = 1'b0;
       branch_held[t] = 1'b0;
+      branch_flag_known[t] = 1'b0;
       branch_pushed[t] = 1'b0;
       branch_push_head[t] = 0;
       branch_hash_head[t] = 0;
@@ -2305,6 +2778,82 @@
     end
     for (int i = 0; i < SITES; i++)
       program_iter[i] = 0;
+    fetch_on = 1'b0;
+    bubble_percent = 0;
+    bubble_every = 0;
+    bubble_phase = 0;
+    fetch_budget = -1;
+    resolve_on = 1'b1;
+    delay_min = 0;
+    delay_max = 8;
+    long_percent = 0;
+    long_max = 120;
+    late_percent = 0;
+    force_mode = NATURAL;
+    wrong_percent = 30;
+    hold_mask = '0;
+    insert_site = -1;
+    insert_count = 0;
+    stalls = 0;
+    lookups_presented = 0;
+    predictions_seen = 0;
+    resolves_accepted = 0;
+    late_resolves = 0;
+    repairs_seen = 0;
+    cfg_requests = 0;
+    start_cycle = cycle;
+  endtask
+
+  task automatic run_summary();
+    $display("run %s seed %0d: %0d cycles, %0d lookups, %0d predictions, %0d resolves, %0d late resolves, %0d repairs, %0d stalls, %0d register transfers",
+             test_name, seed, cycle - start_cycle, lookups_presented, predictions_seen, resolves_accepted, late_resolves, repairs_seen, stalls, cfg_requests);
+  endtask
+
+  // A later seed starts at a clk fall that lies as far before the next cfg_clk rise as time 0 does in a run of its
+  // own, so that it sees the same edges and draws the same numbers as that run. The start waits until the engine
+  // has stepped at that fall.
+  task automatic restart_at_run_phase();
+    longint high_ps;
+    longint offset_ps;
+    longint first_rise_ps;
+    set_cfg_phase(seed + 2);
+    repeat (2) @(posedge cfg_clk);
+    high_ps = cfg_period_ps / 2;
+    offset_ps = longint'(cfg_offset_ns * 1000.0);
+    first_rise_ps = ((cfg_period_ps - high_ps - offset_ps + period_ps - 1) / period_ps) * period_ps + offset_ps;
+    do begin
+      @(negedge clk);
+      #0.01;
+    end while (cfg_last_rise_ps + cfg_period_ps - cycle * period_ps != first_rise_ps);
+    start_run();
+    first_reset_seen = 1'b0;
+  endtask
+
+  // test=random with +seeds=N runs seeds seed to seed + N - 1 in turn, each from both resets as a run of its own
+  task automatic random_seeds();
+    for (int part = 0; part < seeds; part++) begin
+      if (part > 0) begin
+        drain(100);
+        dump_registers($sformatf("end of seed %0d", seed));
+        run_summary();
+        wait (!background_busy);
+        seed++;
+        restart_at_run_phase();
+        repeat (3) @(posedge clk);
+        both_resets();
+        wait_clk_out_of_reset();
+      end
+      test_random();
+    end
+  endtask
+
+  initial begin
+    void'($value$plusargs("test=%s", test_name));
+    void'($value$plusargs("seed=%d", seed));
+    void'($value$plusargs("seeds=%d", seeds));
+    void'($value$plusargs("period_ns=%f", period_ns));
+    derive_counts();
+    start_run();
     setup_done = 1'b1;
 
     // rst_n high for three clk edges, then both resets at their minimum lengths
@@ -2314,7 +2863,7 @@
 
     case (test_name)
       "workload": test_workload();
-      "random": test_random();
+      "random": random_seeds();
       "history": test_history();
       "bank": test_bank();
       "starve": test_starve();
@@ -2323,13 +2872,14 @@
       "regport": test_regport();
       "reset": test_reset();
       "transfer_reset": test_transfer_reset();
+      "mispredict_only": test_mispredict_only();
+      "regport_phase": test_regport_phase();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
     drain(100);
     dump_registers("end of run");
-    $display("run %s seed %0d: %0d cycles, %0d lookups, %0d predictions, %0d resolves, %0d late resolves, %0d repairs, %0d stalls, %0d register transfers",
-             test_name, seed, cycle, lookups_presented, predictions_seen, resolves_accepted, late_resolves, repairs_seen, stalls, cfg_requests);
+    run_summary();
     $display("BENCH PASS");
     $finish;
   end
