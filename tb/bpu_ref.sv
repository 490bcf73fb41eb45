`timescale 1ns / 1ps

module bpu_ref #(
  parameter SMALL_TABLES = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        lkp_valid,
  input  logic [47:0] lkp_pc,
  input  logic [1:0]  lkp_type,
  input  logic [5:0]  lkp_tag,
  input  logic        res_valid,
  input  logic [5:0]  res_tag,
  input  logic        res_taken,
  input  logic        res_mispredict,
  output logic        prd_valid,
  output logic        prd_taken,
  output logic [9:0]  prd_conf,
  output logic [5:0]  prd_tag,
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  localparam logic [1:0] TRAINER_IDLE = 2'd0;

  // hashes
  function automatic logic [15:0] pc_hash(input logic [47:0] pc);
    return pc[17:2] ^ pc[33:18] ^ {2'b00, pc[47:34]};
  endfunction

  function automatic logic [11:0] rotate_left_12(input logic [11:0] value, input int places);
    logic [23:0] doubled;
    doubled = {value, value} << places;
    return doubled[23:12];
  endfunction

  function automatic logic [5:0] rotate_left_6(input logic [5:0] value, input int places);
    logic [11:0] doubled;
    doubled = {value, value} << places;
    return doubled[11:6];
  endfunction

  function automatic logic [11:0] fold_history(input logic [63:0] history, input int length);
    logic [71:0] masked;
    logic [11:0] folded;
    masked = {8'd0, history} & ((72'd1 << length) - 72'd1);
    folded = 12'd0;
    for (int j = 0; j < 6; j++)
      folded = folded ^ masked[12*j +: 12];
    return folded;
  endfunction

  function automatic logic [11:0] large_table_index(input int table_number, input logic [15:0] pch,
                                                    input logic [1:0] branch_type, input logic [63:0] history);
    return rotate_left_12(pch[11:0], 3 * table_number)
         ^ fold_history(history, 8 << table_number)
         ^ {branch_type, 6'b000000, pch[15:12]};
  endfunction

  function automatic logic [5:0] small_table_feature(input int table_number, input logic [4:0] position,
                                                     input logic [5:0] loop, input logic [5:0] backward,
                                                     input logic [1:0] branch_type, input logic [63:0] history,
                                                     input logic [29:0] path);
    case (table_number)
      0:       return {1'b0, position};
      1:       return loop;
      2:       return backward;
      3:       return history[5:0];
      4:       return {path[2:0], path[5:3]};
      5:       return history[11:6];
      6:       return {path[8:6], path[11:9]};
      7:       return history[17:12];
      8:       return {path[14:12], path[17:15]};
      9:       return history[23:18];
      10:      return history[29:24] ^ history[35:30] ^ history[41:36] ^ history[47:42];
      11:      return {path[20:18], path[23:21]};
      12:      return {position[4:2], loop[2:0]};
      13:      return history[53:48] ^ history[59:54] ^ {2'b00, history[63:60]};
      14:      return {path[26:24], path[29:27]};
      default: return {branch_type, backward[3:0]};
    endcase
  endfunction

  function automatic logic [5:0] small_table_index(input int table_number, input logic [5:0] feature,
                                                   input logic [15:0] pch);
    return feature
         ^ rotate_left_6(pch[5:0], table_number % 6)
         ^ ((table_number >= 8) ? pch[11:6] : 6'b000000);
  endfunction

  // sum and weight steps
  function automatic int transfer(input logic signed [5:0] weight);
    int value;
    value = int'(weight);
    if (value >= 16)
      return 2 * value - 15;
    if (value <= -17)
      return 2 * value + 16;
    return value;
  endfunction

  function automatic logic signed [7:0] large_step(input logic signed [7:0] weight, input logic toward_taken);
    if (toward_taken)
      return (weight == 8'sd127) ? weight : weight + 8'sd1;
    return (weight == -8'sd128) ? weight : weight - 8'sd1;
  endfunction

  function automatic logic signed [5:0] small_step(input logic signed [5:0] weight, input logic toward_taken);
    if (toward_taken)
      return (weight == 6'sd31) ? weight : weight + 6'sd1;
    return (weight == -6'sd32) ? weight : weight - 6'sd1;
  endfunction

  // reset synchronizers
  logic clk_reset_stage_1;
  logic clk_reset_stage_2;
  logic clk_reset;
  logic cfg_reset_stage_1;
  logic cfg_reset_stage_2;
  logic cfg_reset;

  // weights and reset walk
  logic signed [7:0] large_weight [0:3][0:4095];
  logic signed [5:0] small_weight [0:SMALL_TABLES-1][0:63];
  logic [7:0]        row_counter;

  // history
  logic [3:0]  history_buffer [0:255];
  logic [7:0]  head;
  logic [63:0] global_history;
  logic [29:0] path_history;

  // recency stack and counters
  logic [7:0] stack [0:15];
  logic [7:0] loop_hash;
  logic [5:0] loop_count;
  logic [5:0] backward_count;

  // branch records
  logic [15:0]  record_pc_hash [0:63];
  logic [1:0]   record_type [0:63];
  logic [7:0]   hash_pointer [0:63];
  logic [4:0]   record_position [0:63];
  logic [7:0]   record_loop_hash [0:63];
  logic [5:0]   record_loop_count [0:63];
  logic [5:0]   record_backward_count [0:63];
  logic [7:0]   push_pointer [0:63];
  logic         record_low_confidence [0:63];
  logic [127:0] snapshot [0:63];
  logic [47:0]  record_large_index [0:63];
  logic [5:0]   record_small_index [0:63][0:SMALL_TABLES-1];

  // tag state
  logic [63:0] tag_predicted;
  logic [63:0] tag_resolved;
  logic [63:0] tag_pending;
  logic [63:0] tag_outcome;
  logic [5:0]  retire_pointer;

  // lookup pipeline
  logic              s1_valid;
  logic              s1_live;
  logic [47:0]       s1_pc;
  logic [1:0]        s1_type;
  logic [5:0]        s1_tag;
  logic              s2_valid;
  logic              s2_live;
  logic [5:0]        s2_tag;
  logic [2:0]        s2_path_bits;
  logic signed [7:0] s2_large_read [0:3];
  logic [5:0]        s2_small_index [0:SMALL_TABLES-1];
  logic              s2_snapshot_write;
  logic [127:0]      s2_stack;
  logic              s3_valid;
  logic              s3_live;
  logic [5:0]        s3_tag;
  logic [2:0]        s3_path_bits;
  logic signed [11:0] s3_sum;
  logic              s4_valid;
  logic              s4_live;
  logic [5:0]        s4_tag;
  logic [2:0]        s4_path_bits;
  logic signed [11:0] s4_sum;
  logic              s5_valid;
  logic              s5_live;
  logic [5:0]        s5_tag;
  logic [2:0]        s5_path_bits;
  logic signed [11:0] s5_sum;

  // repair restore
  logic         restore_valid;
  logic [5:0]   restore_tag;
  logic         restore_taken;
  logic [7:0]   restore_pointer;
  logic [127:0] restore_stack;
  logic [7:0]   restore_loop_hash;
  logic [5:0]   restore_loop_count;
  logic [5:0]   restore_backward_count;

  // trainer
  logic [1:0]        trainer_step;
  logic              train_cancel;
  logic [5:0]        train_tag;
  logic              train_taken;
  logic [15:0]       train_pc_hash;
  logic [1:0]        train_type;
  logic [4:0]        train_position;
  logic [5:0]        train_loop_count;
  logic [5:0]        train_backward_count;
  logic [63:0]       train_history;
  logic [29:0]       train_path;
  logic [47:0]       train_recorded_large_index;
  logic [5:0]        train_recorded_small_index [0:SMALL_TABLES-1];
  logic [5:0]        train_small_index [0:SMALL_TABLES-1];
  logic signed [5:0] train_small_read [0:SMALL_TABLES-1];

  // large-table queues
  logic [7:0]        queue_row [0:3][0:3];
  logic [3:0]        queue_column [0:3][0:3];
  logic              queue_taken [0:3][0:3];
  logic [5:0]        queue_tag [0:3][0:3];
  logic [2:0]        queue_count [0:3];
  logic [1:0]        queue_phase [0:3];
  logic signed [7:0] row_buffer [0:3][0:15];

  // register port, cfg_clk side
  logic        request;
  logic        hold_we;
  logic [7:0]  hold_addr;
  logic [31:0] hold_wdata;
  logic        acknowledge_sync_1;
  logic        acknowledge_sync_2;

  // register port, clk side
  logic        request_sync_1;
  logic        request_sync_2;
  logic        acknowledge;
  logic [31:0] read_data;

  // With +sync_settle=SEED the synchronizers' simulation model keeps the old value of a first stage whose input
  // changed within 5 ps before the edge, on the edges that a hash of the seed and the edge time picks. Both
  // crossings here take the same choice from the same hash, so that the design stays cycle for cycle equal.
  localparam realtime SETTLE_WINDOW = 0.005;
  bit          settle_on;
  int          settle_seed;
  realtime     request_changed = -1.0;
  realtime     acknowledge_changed = -1.0;
  int          settle_count = 0;

  initial begin
    settle_on = $value$plusargs("sync_settle=%d", settle_seed);
    if (!settle_on)
      settle_seed = 0;
  end

  // edges rather than a plain @(request), which the two-state simulator takes as combinational and does not rerun
  always @(posedge request or negedge request)
    request_changed = $realtime;

  always @(posedge acknowledge or negedge acknowledge)
    acknowledge_changed = $realtime;

  function automatic logic settle_keeps(input logic d, input logic stage_1, input realtime changed);
    logic [63:0] hash;
    if (!(settle_on && d != stage_1 && changed >= 0.0 && $realtime - changed <= SETTLE_WINDOW))
      return 1'b0;
    hash = settle_seed;
    hash = hash ^ 64'($realtime * 1000.0);
    hash = (hash ^ (hash >> 30)) * 64'hbf58476d1ce4e5b9;
    hash = (hash ^ (hash >> 27)) * 64'h94d049bb133111eb;
    hash = hash ^ (hash >> 31);
    if (hash[0])
      settle_count++;
    return hash[0];
  endfunction

  // registers
  logic        train_enable;
  logic        predict_disable;
  logic        train_mispredict_only;
  logic [9:0]  threshold;
  logic [31:0] counter_lookups;
  logic [31:0] counter_repairs;
  logic [31:0] counter_trained;
  logic [31:0] counter_dropped;
  logic [31:0] counter_large_writes [0:3];
  logic [31:0] counter_large_skipped;
  logic [8:0]  counted_events;

  // observation
  logic        repair_accepted;
  logic [5:0]  repair_accepted_tag;
  logic        repair_applied;
  logic [5:0]  repair_applied_tag;
  logic [7:0]  repair_applied_pointer;
  logic [7:0]  repair_applied_distance;
  logic        window_read;
  logic [5:0]  window_read_tag;
  logic [7:0]  window_read_pointer;
  logic [7:0]  window_read_distance;
  logic [31:0] large_completed [0:3];
  logic [31:0] large_dropped [0:3];
  logic [31:0] large_skipped;
  logic [31:0] small_completed;
  logic [31:0] small_dropped;
  logic [31:0] updates_started;
  logic [31:0] updates_dropped;
  logic [31:0] train_index_mismatch;

  // large-table accesses at the last clk edge, as the memory pins must show them
  logic              walk_access;
  logic [7:0]        walk_row;
  logic              walk_row_known = 1'b0;
  logic              lookup_access;
  logic [11:0]       lookup_access_index [0:3];
  logic              train_read_access [0:3];
  logic              train_write_access [0:3];
  logic [7:0]        train_access_row [0:3];
  logic signed [7:0] train_write_weights [0:3][0:15];

  assign clk_reset = test_mode ? ~rst_n : ~clk_reset_stage_2;
  assign cfg_reset = test_mode ? ~cfg_rst_n : ~cfg_reset_stage_2;
  assign scan_out = 9'd0;

  always @(posedge clk) begin
    clk_reset_stage_1 <= rst_n;
    clk_reset_stage_2 <= clk_reset_stage_1;
  end

  always @(posedge cfg_clk) begin
    cfg_reset_stage_1 <= cfg_rst_n;
    cfg_reset_stage_2 <= cfg_reset_stage_1;
  end

  // register port capture and acknowledge
  always @(posedge cfg_clk) begin
    if (cfg_reset) begin
      request <= 1'b0;
      acknowledge_sync_1 <= 1'b0;
      acknowledge_sync_2 <= 1'b0;
      cfg_ack <= 1'b0;
      cfg_rdata <= 32'd0;
    end else begin
      acknowledge_sync_1 <= settle_keeps(acknowledge, acknowledge_sync_1, acknowledge_changed) ? acknowledge_sync_1 : acknowledge;
      acknowledge_sync_2 <= acknowledge_sync_1;
      cfg_ack <= request && acknowledge_sync_2;
      // the master still holds the old request in the cfg_ack cycle
      if (request && acknowledge_sync_2) begin
        request <= 1'b0;
        cfg_rdata <= read_data;
      end else if (!request && !acknowledge_sync_2 && !cfg_ack && cfg_req) begin
        request <= 1'b1;
        hold_we <= cfg_we;
        hold_addr <= cfg_addr;
        hold_wdata <= cfg_wdata;
      end
    end
  end

  always @(posedge clk) begin : core
    logic               resolve_accept;
    logic               repair_now;
    logic               lookup_effective;
    logic               push_effective;
    logic               free_cycle;
    logic [15:0]        pch;
    logic [7:0]         stack_hash;
    logic [4:0]         position;
    logic [7:0]         stack_next [0:15];
    logic [127:0]       stack_word;
    logic [7:0]         loop_hash_next;
    logic [5:0]         loop_count_next;
    logic [5:0]         backward_count_next;
    logic [11:0]        lookup_large_index [0:3];
    logic [5:0]         lookup_small_index [0:SMALL_TABLES-1];
    logic [63:0]        predicted_next;
    logic [63:0]        resolved_next;
    logic [63:0]        pending_next;
    logic [63:0]        outcome_next;
    logic [5:0]         clear_count;
    logic [5:0]         tag_number;
    logic               retire_advance;
    logic               event_dropped;
    logic               event_trained;
    logic               event_large_skipped;
    logic [3:0]         event_large_write;
    logic [2:0]         dropped_entries [0:3];
    logic               trainer_cancel;
    logic               trainer_push;
    logic [11:0]        train_large_index [0:3];
    logic [7:0]         window_base;
    logic [7:0]         slot;
    logic [63:0]        history_word;
    logic [29:0]        path_word;
    logic [2:0]         count;
    logic [1:0]         phase;
    logic               head_written;
    logic [2:0]         kept;
    logic [7:0]         entry_row [0:3];
    logic [3:0]         entry_column [0:3];
    logic               entry_taken [0:3];
    logic [5:0]         entry_tag [0:3];
    int                 sum;
    int                 magnitude;
    logic               taken;
    logic [9:0]         confidence;
    logic               register_write;
    logic [31:0]        register_value;

    if (clk_reset) begin
      // reset walk
      for (int t = 0; t < 4; t++)
        for (int c = 0; c < 16; c++)
          large_weight[t][row_counter * 16 + c] <= 8'sd0;
      for (int k = 0; k < SMALL_TABLES; k++)
        small_weight[k][row_counter[5:0]] <= 6'sd0;
      history_buffer[row_counter] <= 4'd0;
      row_counter <= row_counter + 8'd1;
      walk_access <= 1'b1;
      walk_row <= row_counter;
      // a lookup may still be in its cycle 1 in the first reset cycle
      lookup_access <= s1_valid;
      for (int t = 0; t < 4; t++)
        lookup_access_index[t] <= large_table_index(t, pc_hash(s1_pc), s1_type, global_history);
      for (int t = 0; t < 4; t++) begin
        train_read_access[t] <= 1'b0;
        train_write_access[t] <= 1'b0;
      end

      s1_valid <= 1'b0;
      s1_live <= 1'b0;
      s2_valid <= 1'b0;
      s2_live <= 1'b0;
      s3_valid <= 1'b0;
      s3_live <= 1'b0;
      s4_valid <= 1'b0;
      s4_live <= 1'b0;
      s5_valid <= 1'b0;
      s5_live <= 1'b0;
      prd_valid <= 1'b0;
      prd_taken <= 1'b0;
      prd_conf <= 10'd0;
      prd_tag <= 6'd0;

      head <= 8'd0;
      global_history <= 64'd0;
      path_history <= 30'd0;
      for (int i = 0; i < 16; i++)
        stack[i] <= 8'd0;
      loop_hash <= 8'd0;
      loop_count <= 6'd0;
      backward_count <= 6'd0;

      tag_predicted <= 64'd0;
      tag_resolved <= 64'd0;
      tag_pending <= 64'd0;
      tag_outcome <= 64'd0;
      retire_pointer <= 6'd0;
      restore_valid <= 1'b0;

      trainer_step <= TRAINER_IDLE;
      train_cancel <= 1'b0;
      for (int t = 0; t < 4; t++) begin
        queue_count[t] <= 3'd0;
        queue_phase[t] <= 2'd0;
      end

      request_sync_1 <= 1'b0;
      request_sync_2 <= 1'b0;
      acknowledge <= 1'b0;
      train_enable <= 1'b1;
      predict_disable <= 1'b0;
      train_mispredict_only <= 1'b0;
      threshold <= 10'd24;
      counter_lookups <= 32'd0;
      counted_events <= 9'd0;
      counter_repairs <= 32'd0;
      counter_trained <= 32'd0;
      counter_dropped <= 32'd0;
      for (int t = 0; t < 4; t++)
        counter_large_writes[t] <= 32'd0;
      counter_large_skipped <= 32'd0;

      repair_accepted <= 1'b0;
      repair_applied <= 1'b0;
      window_read <= 1'b0;
      for (int t = 0; t < 4; t++) begin
        large_completed[t] <= 32'd0;
        large_dropped[t] <= 32'd0;
      end
      large_skipped <= 32'd0;
      small_completed <= 32'd0;
      small_dropped <= 32'd0;
      updates_started <= 32'd0;
      updates_dropped <= 32'd0;
      train_index_mismatch <= 32'd0;
    end else begin
      row_counter <= 8'd0;
      walk_access <= 1'b0;
      walk_row_known <= 1'b1;

      // resolve and repair
      resolve_accept = res_valid && tag_predicted[res_tag] && !tag_resolved[res_tag];
      repair_now = resolve_accept && res_mispredict;

      // lookups in flight still act at the end of the repair cycle and are squashed after it
      lookup_effective = s1_valid && s1_live;
      push_effective = s5_valid && s5_live;
      free_cycle = !s1_valid;

      // cycle 1: stack, counters, indices
      pch = pc_hash(s1_pc);
      stack_hash = pch[7:0] ^ pch[15:8];
      position = 5'd16;
      for (int i = 15; i >= 0; i--)
        if (stack[i] == stack_hash)
          position = 5'(i);
      stack_next[0] = stack_hash;
      for (int i = 1; i < 16; i++)
        stack_next[i] = (i <= int'(position)) ? stack[i - 1] : stack[i];
      for (int i = 0; i < 16; i++)
        stack_word[8*i +: 8] = stack_next[i];

      loop_hash_next = loop_hash;
      loop_count_next = loop_count;
      backward_count_next = backward_count;
      if (s1_type[0]) begin
        if (stack_hash == loop_hash) begin
          if (loop_count != 6'd63)
            loop_count_next = loop_count + 6'd1;
        end else begin
          loop_count_next = 6'd0;
          loop_hash_next = stack_hash;
        end
        backward_count_next = 6'd0;
      end else if (backward_count != 6'd63) begin
        backward_count_next = backward_count + 6'd1;
      end

      for (int t = 0; t < 4; t++)
        lookup_large_index[t] = large_table_index(t, pch, s1_type, global_history);
      lookup_access <= s1_valid;
      for (int t = 0; t < 4; t++)
        lookup_access_index[t] <= lookup_large_index[t];
      for (int k = 0; k < SMALL_TABLES; k++)
        lookup_small_index[k] = small_table_index(k,
            small_table_feature(k, position, loop_count_next, backward_count_next, s1_type,
                                global_history, path_history), pch);

      if (lookup_effective) begin
        for (int i = 0; i < 16; i++)
          stack[i] <= stack_next[i];
        loop_hash <= loop_hash_next;
        loop_count <= loop_count_next;
        backward_count <= backward_count_next;
        record_pc_hash[s1_tag] <= pch;
        record_type[s1_tag] <= s1_type;
        hash_pointer[s1_tag] <= head;
        record_position[s1_tag] <= position;
        record_loop_hash[s1_tag] <= loop_hash_next;
        record_loop_count[s1_tag] <= loop_count_next;
        record_backward_count[s1_tag] <= backward_count_next;
        record_large_index[s1_tag] <= {lookup_large_index[3], lookup_large_index[2],
                                       lookup_large_index[1], lookup_large_index[0]};
        for (int k = 0; k < SMALL_TABLES; k++)
          record_small_index[s1_tag][k] <= lookup_small_index[k];
      end

      // tag state: resolve, reuse, retire, predicted set, then the repair clear over all
      predicted_next = tag_predicted;
      resolved_next = tag_resolved;
      pending_next = tag_pending;
      outcome_next = tag_outcome;
      retire_advance = 1'b0;
      event_dropped = 1'b0;
      event_trained = 1'b0;

      if (resolve_accept) begin
        resolved_next[res_tag] = 1'b1;
        outcome_next[res_tag] = res_taken;
        if ((res_mispredict || record_low_confidence[res_tag]) && train_enable)
          pending_next[res_tag] = 1'b1;
      end

      if (lookup_effective) begin
        if (tag_predicted[s1_tag]) begin
          event_dropped = pending_next[s1_tag];
          if (retire_pointer == s1_tag)
            retire_advance = 1'b1;
        end
        predicted_next[s1_tag] = 1'b0;
        resolved_next[s1_tag] = 1'b0;
        pending_next[s1_tag] = 1'b0;
      end

      // trainer
      for (int t = 0; t < 4; t++)
        dropped_entries[t] = 3'd0;
      trainer_cancel = train_cancel || (lookup_effective && s1_tag == train_tag);
      trainer_push = 1'b0;
      event_large_skipped = 1'b0;
      window_read <= 1'b0;
      case (trainer_step)
        TRAINER_IDLE: begin
          if (tag_predicted[retire_pointer] && tag_resolved[retire_pointer]
              && !(lookup_effective && s1_tag == retire_pointer)) begin
            if (!tag_pending[retire_pointer]) begin
              predicted_next[retire_pointer] = 1'b0;
              resolved_next[retire_pointer] = 1'b0;
              retire_advance = 1'b1;
            end else begin
              predicted_next[retire_pointer] = 1'b0;
              resolved_next[retire_pointer] = 1'b0;
              pending_next[retire_pointer] = 1'b0;
              retire_advance = 1'b1;
              event_trained = 1'b1;

              // step 0: record and window
              train_tag <= retire_pointer;
              train_taken <= tag_outcome[retire_pointer];
              train_pc_hash <= record_pc_hash[retire_pointer];
              train_type <= record_type[retire_pointer];
              train_position <= record_position[retire_pointer];
              train_loop_count <= record_loop_count[retire_pointer];
              train_backward_count <= record_backward_count[retire_pointer];
              train_recorded_large_index <= record_large_index[retire_pointer];
              for (int k = 0; k < SMALL_TABLES; k++)
                train_recorded_small_index[k] <= record_small_index[retire_pointer][k];
              window_base = hash_pointer[retire_pointer];
              for (int i = 0; i < 64; i++) begin
                slot = window_base - 8'd1 - 8'(i);
                history_word[i] = history_buffer[slot][3];
              end
              for (int i = 0; i < 10; i++) begin
                slot = window_base - 8'd1 - 8'(i);
                path_word[3*i +: 3] = history_buffer[slot][2:0];
              end
              train_history <= history_word;
              train_path <= path_word;
              train_cancel <= 1'b0;
              trainer_step <= 2'd1;

              window_read <= 1'b1;
              window_read_tag <= retire_pointer;
              window_read_pointer <= window_base;
              window_read_distance <= head - window_base;
            end
          end
        end
        2'd1: begin
          for (int t = 0; t < 4; t++)
            train_large_index[t] = large_table_index(t, train_pc_hash, train_type, train_history);
          for (int k = 0; k < SMALL_TABLES; k++)
            train_small_index[k] <= small_table_index(k,
                small_table_feature(k, train_position, train_loop_count, train_backward_count, train_type,
                                    train_history, train_path), train_pc_hash);
          if (trainer_cancel) begin
            for (int t = 0; t < 4; t++)
              dropped_entries[t] = 3'd1;
          end else begin
            trainer_push = 1'b1;
            event_large_skipped = queue_count[0] == 3'd4 || queue_count[1] == 3'd4
                                  || queue_count[2] == 3'd4 || queue_count[3] == 3'd4;
            if ({train_large_index[3], train_large_index[2], train_large_index[1], train_large_index[0]}
                != train_recorded_large_index)
              train_index_mismatch <= train_index_mismatch + 32'd1;
          end
          train_cancel <= trainer_cancel;
          trainer_step <= 2'd2;
        end
        2'd2: begin
          for (int k = 0; k < SMALL_TABLES; k++)
            train_small_read[k] <= small_weight[k][train_small_index[k]];
          if (!trainer_cancel)
            for (int k = 0; k < SMALL_TABLES; k++)
              if (train_small_index[k] != train_recorded_small_index[k])
                train_index_mismatch <= train_index_mismatch + 32'd1;
          train_cancel <= trainer_cancel;
          trainer_step <= 2'd3;
        end
        default: begin
          if (!trainer_cancel) begin
            for (int k = 0; k < SMALL_TABLES; k++)
              small_weight[k][train_small_index[k]] <= small_step(train_small_read[k], train_taken);
            small_completed <= small_completed + 32'd1;
          end else begin
            small_dropped <= small_dropped + 32'd1;
          end
          train_cancel <= 1'b0;
          trainer_step <= TRAINER_IDLE;
        end
      endcase

      // predicted set and repair clear
      if (push_effective)
        predicted_next[s5_tag] = 1'b1;

      if (repair_now) begin
        clear_count = retire_pointer - res_tag - 6'd1;
        for (int i = 1; i < 64; i++) begin
          tag_number = res_tag + 6'(i);
          if (i <= int'(clear_count)) begin
            predicted_next[tag_number] = 1'b0;
            resolved_next[tag_number] = 1'b0;
            pending_next[tag_number] = 1'b0;
          end
        end
      end

      // large-table queues
      event_large_write = 4'd0;
      for (int t = 0; t < 4; t++) begin
        count = queue_count[t];
        phase = queue_phase[t];
        for (int e = 0; e < 4; e++) begin
          entry_row[e] = queue_row[t][e];
          entry_column[e] = queue_column[t][e];
          entry_taken[e] = queue_taken[t][e];
          entry_tag[e] = queue_tag[t][e];
        end
        head_written = 1'b0;
        train_read_access[t] <= 1'b0;
        train_write_access[t] <= 1'b0;

        if (count != 3'd0) begin
          case (phase)
            2'd0: begin
              if (free_cycle) begin
                for (int c = 0; c < 16; c++)
                  row_buffer[t][c] <= large_weight[t][entry_row[0] * 16 + c];
                phase = 2'd1;
                train_read_access[t] <= 1'b1;
                train_access_row[t] <= entry_row[0];
              end
            end
            2'd1: begin
              row_buffer[t][entry_column[0]] <= large_step(row_buffer[t][entry_column[0]], entry_taken[0]);
              phase = 2'd2;
            end
            default: begin
              if (free_cycle) begin
                for (int c = 0; c < 16; c++)
                  large_weight[t][entry_row[0] * 16 + c] <= row_buffer[t][c];
                event_large_write[t] = 1'b1;
                head_written = 1'b1;
                train_write_access[t] <= 1'b1;
                train_access_row[t] <= entry_row[0];
                for (int c = 0; c < 16; c++)
                  train_write_weights[t][c] <= row_buffer[t][c];
              end
            end
          endcase
        end

        if (head_written) begin
          for (int e = 0; e < 3; e++) begin
            entry_row[e] = entry_row[e + 1];
            entry_column[e] = entry_column[e + 1];
            entry_taken[e] = entry_taken[e + 1];
            entry_tag[e] = entry_tag[e + 1];
          end
          count = count - 3'd1;
          phase = 2'd0;
        end

        // a reusing lookup takes its tag's entries out whatever their phase
        if (lookup_effective) begin
          kept = 3'd0;
          for (int e = 0; e < 4; e++) begin
            if (e < int'(count)) begin
              if (entry_tag[e] != s1_tag) begin
                entry_row[kept[1:0]] = entry_row[e];
                entry_column[kept[1:0]] = entry_column[e];
                entry_taken[kept[1:0]] = entry_taken[e];
                entry_tag[kept[1:0]] = entry_tag[e];
                kept = kept + 3'd1;
              end else if (e == 0) begin
                phase = 2'd0;
              end
            end
          end
          dropped_entries[t] = dropped_entries[t] + count - kept;
          count = kept;
        end

        // a queue full during step 1 takes no entry
        if (trainer_push && queue_count[t] != 3'd4) begin
          entry_row[count[1:0]] = train_large_index[t][11:4];
          entry_column[count[1:0]] = train_large_index[t][3:0];
          entry_taken[count[1:0]] = train_taken;
          entry_tag[count[1:0]] = train_tag;
          count = count + 3'd1;
        end
        if (count == 3'd0)
          phase = 2'd0;

        queue_count[t] <= count;
        queue_phase[t] <= phase;
        for (int e = 0; e < 4; e++) begin
          queue_row[t][e] <= entry_row[e];
          queue_column[t][e] <= entry_column[e];
          queue_taken[t][e] <= entry_taken[e];
          queue_tag[t][e] <= entry_tag[e];
        end
        large_completed[t] <= large_completed[t] + 32'(event_large_write[t]);
        large_dropped[t] <= large_dropped[t] + 32'(dropped_entries[t]);
      end

      // cycle 2 to cycle 5
      s1_valid <= lkp_valid;
      s1_live <= lkp_valid && !repair_now;
      s1_pc <= lkp_pc;
      s1_type <= lkp_type;
      s1_tag <= lkp_tag;

      s2_valid <= s1_valid;
      s2_live <= s1_live && !repair_now;
      s2_tag <= s1_tag;
      s2_path_bits <= pch[2:0];
      for (int t = 0; t < 4; t++)
        s2_large_read[t] <= large_weight[t][lookup_large_index[t]];
      for (int k = 0; k < SMALL_TABLES; k++)
        s2_small_index[k] <= lookup_small_index[k];
      s2_snapshot_write <= lookup_effective;
      s2_stack <= stack_word;

      if (s2_valid && s2_snapshot_write)
        snapshot[s2_tag] <= s2_stack;
      sum = 0;
      for (int t = 0; t < 4; t++)
        sum = sum + int'(s2_large_read[t]);
      for (int k = 0; k < SMALL_TABLES; k++)
        sum = sum + transfer(small_weight[k][s2_small_index[k]]);
      s3_valid <= s2_valid;
      s3_live <= s2_live && !repair_now;
      s3_tag <= s2_tag;
      s3_path_bits <= s2_path_bits;
      s3_sum <= 12'(sum);

      s4_valid <= s3_valid;
      s4_live <= s3_live && !repair_now;
      s4_tag <= s3_tag;
      s4_path_bits <= s3_path_bits;
      s4_sum <= s3_sum;

      s5_valid <= s4_valid;
      s5_live <= s4_live && !repair_now;
      s5_tag <= s4_tag;
      s5_path_bits <= s4_path_bits;
      s5_sum <= s4_sum;

      // cycle 5: prediction, push, record
      // the history takes the delivered direction, so it follows the path that the core fetches
      magnitude = int'(s5_sum);
      taken = magnitude >= 0 && !predict_disable;
      if (magnitude < 0)
        magnitude = -magnitude;
      confidence = (magnitude > 1023) ? 10'd1023 : 10'(magnitude);
      prd_valid <= s5_valid;
      prd_taken <= s5_valid && taken;
      prd_conf <= s5_valid ? confidence : 10'd0;
      prd_tag <= s5_valid ? s5_tag : 6'd0;
      if (push_effective) begin
        history_buffer[head] <= {taken, s5_path_bits};
        head <= head + 8'd1;
        global_history <= {global_history[62:0], taken};
        path_history <= {path_history[26:0], s5_path_bits};
        push_pointer[s5_tag] <= head;
        // TRAIN_MISPREDICT_ONLY clears the flag when the prediction is formed, not when it resolves
        record_low_confidence[s5_tag] <= confidence < threshold && !train_mispredict_only;
      end

      tag_predicted <= predicted_next;
      tag_resolved <= resolved_next;
      tag_pending <= pending_next;
      tag_outcome <= outcome_next;
      if (retire_advance)
        retire_pointer <= retire_pointer + 6'd1;

      // restore one cycle after the repair
      repair_applied <= restore_valid;
      if (restore_valid) begin
        history_buffer[restore_pointer] <= {restore_taken, history_buffer[restore_pointer][2:0]};
        head <= restore_pointer + 8'd1;
        history_word[0] = restore_taken;
        for (int i = 1; i < 64; i++) begin
          slot = restore_pointer - 8'(i);
          history_word[i] = history_buffer[slot][3];
        end
        for (int i = 0; i < 10; i++) begin
          slot = restore_pointer - 8'(i);
          path_word[3*i +: 3] = history_buffer[slot][2:0];
        end
        global_history <= history_word;
        path_history <= path_word;
        for (int i = 0; i < 16; i++)
          stack[i] <= restore_stack[8*i +: 8];
        loop_hash <= restore_loop_hash;
        loop_count <= restore_loop_count;
        backward_count <= restore_backward_count;
        repair_applied_tag <= restore_tag;
        repair_applied_pointer <= restore_pointer;
        repair_applied_distance <= head - restore_pointer;
      end

      restore_valid <= repair_now;
      repair_accepted <= repair_now;
      if (repair_now) begin
        restore_tag <= res_tag;
        restore_taken <= res_taken;
        restore_pointer <= push_pointer[res_tag];
        restore_stack <= snapshot[res_tag];
        restore_loop_hash <= record_loop_hash[res_tag];
        restore_loop_count <= record_loop_count[res_tag];
        restore_backward_count <= record_backward_count[res_tag];
        repair_accepted_tag <= res_tag;
      end

      // register access
      request_sync_1 <= settle_keeps(request, request_sync_1, request_changed) ? request_sync_1 : request;
      request_sync_2 <= request_sync_1;
      register_write = 1'b0;
      register_value = 32'd0;
      if (request_sync_2 && !acknowledge) begin
        case (hold_addr)
          8'h00: register_value = 32'h42505503;
          8'h01: register_value = {29'd0, train_mispredict_only, predict_disable, train_enable};
          8'h02: register_value = {22'd0, threshold};
          8'h03: register_value = {20'd0, 4'd6, 3'd0, 5'(SMALL_TABLES)};
          8'h10: register_value = counter_lookups;
          8'h11: register_value = counter_repairs;
          8'h12: register_value = counter_trained;
          8'h13: register_value = counter_dropped;
          8'h14: register_value = counter_large_writes[0];
          8'h15: register_value = counter_large_writes[1];
          8'h16: register_value = counter_large_writes[2];
          8'h17: register_value = counter_large_writes[3];
          8'h18: register_value = counter_large_skipped;
          default: register_value = 32'd0;
        endcase
        read_data <= register_value;
        acknowledge <= 1'b1;
        register_write = hold_we;
      end else if (!request_sync_2) begin
        acknowledge <= 1'b0;
      end

      // event counters, a register write wins
      // each event is counted at the end of the cycle after it
      counted_events <= {event_large_skipped, event_large_write, event_dropped, event_trained, repair_now, s1_valid};
      counter_lookups <= counter_lookups + 32'(counted_events[0]);
      counter_repairs <= counter_repairs + 32'(counted_events[1]);
      counter_trained <= counter_trained + 32'(counted_events[2]);
      counter_dropped <= counter_dropped + 32'(counted_events[3]);
      for (int t = 0; t < 4; t++)
        counter_large_writes[t] <= counter_large_writes[t] + 32'(counted_events[4 + t]);
      counter_large_skipped <= counter_large_skipped + 32'(counted_events[8]);
      large_skipped <= large_skipped + 32'(event_large_skipped);
      updates_started <= updates_started + 32'(event_trained);
      updates_dropped <= updates_dropped + 32'(event_dropped);

      if (register_write) begin
        case (hold_addr)
          8'h01: begin
            train_enable <= hold_wdata[0];
            predict_disable <= hold_wdata[1];
            train_mispredict_only <= hold_wdata[2];
          end
          8'h02: threshold <= hold_wdata[9:0];
          8'h10: counter_lookups <= hold_wdata;
          8'h11: counter_repairs <= hold_wdata;
          8'h12: counter_trained <= hold_wdata;
          8'h13: counter_dropped <= hold_wdata;
          8'h14: counter_large_writes[0] <= hold_wdata;
          8'h15: counter_large_writes[1] <= hold_wdata;
          8'h16: counter_large_writes[2] <= hold_wdata;
          8'h17: counter_large_writes[3] <= hold_wdata;
          8'h18: counter_large_skipped <= hold_wdata;
          default: ;
        endcase
      end
    end
  end

endmodule
