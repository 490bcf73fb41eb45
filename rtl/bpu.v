module bpu #(
  parameter SMALL_TABLES = 16
) (
  input clk,
  input rst_n,
  input cfg_clk,
  input cfg_rst_n,
  input lkp_valid,
  input [47:0] lkp_pc,
  input [1:0] lkp_type,
  input [5:0] lkp_tag,
  input res_valid,
  input [5:0] res_tag,
  input res_taken,
  input res_mispredict,
  output prd_valid,
  output prd_taken,
  output [9:0] prd_conf,
  output [5:0] prd_tag,
  input cfg_req,
  input cfg_we,
  input [7:0] cfg_addr,
  input [31:0] cfg_wdata,
  output cfg_ack,
  output [31:0] cfg_rdata,
  input scan_en,
  input test_mode,
  input [8:0] scan_in,
  output [8:0] scan_out
);

  // path entries that the small-table features reach
  localparam PATH_ENTRIES = SMALL_TABLES >= 15 ? 10 : (SMALL_TABLES >= 12 ? 8 : (SMALL_TABLES >= 9 ? 6 : 4));

  wire reset;
  wire cfg_reset;
  wire request;
  wire hold_we;
  wire [7:0] hold_addr;
  wire [31:0] hold_wdata;
  wire acknowledge;
  wire [31:0] read_data;
  wire [9:0] threshold;
  wire train_enable;
  wire predict_disable;
  wire train_mispredict_only;
  wire predict_low;
  reg [7:0] walk;

  wire valid_1;
  wire live_1;
  wire [1:0] type_1;
  wire [5:0] tag_1;
  wire [15:0] pc_hash;
  wire [7:0] stack_hash;
  wire valid_2;
  wire reuse_2;
  wire [5:0] tag_2;
  wire valid_5;
  wire live_5;
  wire [5:0] tag_5;
  wire [2:0] path_5;
  wire live_6;
  wire [5:0] tag_6;

  wire [4:0] position;
  wire [7:0] loop_hash_next;
  wire [5:0] loop_count_next;
  wire [5:0] backward_count_next;
  wire [127:0] stack;
  wire [127:0] restore_stack;

  wire [7:0] head;
  wire [63:0] history;
  wire [3*PATH_ENTRIES-1:0] path;
  wire [63:0] window_history;
  wire [3*PATH_ENTRIES-1:0] window_path;

  wire [47:0] large_index;
  wire [6*SMALL_TABLES-1:0] small_index;
  wire [31:0] large_weight;
  wire queue_full;
  wire read_access;
  wire write_access;
  wire fill;
  wire [47:0] head_index;
  wire head_direction;
  wire [6*SMALL_TABLES-1:0] small_weight;
  wire [6*SMALL_TABLES-1:0] small_read;

  wire repair;
  wire dropped;
  wire restore;
  wire [7:0] restore_below;
  wire restore_taken;
  wire [7:0] restore_loop_hash;
  wire [5:0] restore_loop_count;
  wire [5:0] restore_backward_count;
  wire start;
  wire [5:0] retire_pointer;
  wire [15:0] train_pc_hash;
  wire [1:0] train_kind;
  wire [7:0] train_window_newest;
  wire [4:0] train_position;
  wire [5:0] train_loop_count;
  wire [5:0] train_backward_count;
  wire train_outcome;

  wire trainer_idle;
  wire push;
  wire skipped;
  wire [47:0] push_index;
  wire push_direction;
  wire [5:0] push_tag;
  wire [6*SMALL_TABLES-1:0] train_index;
  wire small_write;
  wire [6*SMALL_TABLES-1:0] small_data;

  wire taken;
  wire low_confidence;

  // resets and register port
  bpu_reset_sync u_clk_reset_sync (
    .clk(clk),
    .reset_n_in(rst_n),
    .test_mode(test_mode),
    .reset(reset)
  );

  bpu_reset_sync u_cfg_reset_sync (
    .clk(cfg_clk),
    .reset_n_in(cfg_rst_n),
    .test_mode(test_mode),
    .reset(cfg_reset)
  );

  bpu_cfg_port u_cfg_port (
    .cfg_clk(cfg_clk),
    .reset(cfg_reset),
    .cfg_req(cfg_req),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .request(request),
    .hold_we(hold_we),
    .hold_addr(hold_addr),
    .hold_wdata(hold_wdata),
    .acknowledge(acknowledge),
    .read_data(read_data)
  );

  bpu_regs #(.SMALL_TABLES(SMALL_TABLES)) u_regs (
    .clk(clk),
    .scan_en(scan_en),
    .reset(reset),
    .request(request),
    .hold_we(hold_we),
    .hold_addr(hold_addr),
    .hold_wdata(hold_wdata),
    .acknowledge(acknowledge),
    .read_data(read_data),
    .threshold(threshold),
    .train_enable(train_enable),
    .predict_disable(predict_disable),
    .train_mispredict_only(train_mispredict_only),
    .event_lookup(valid_1),
    .event_repair(repair),
    .event_trained(start),
    .event_dropped(dropped),
    .event_large_write({4{write_access}}),
    .event_large_skipped(skipped)
  );

  // reset walk over every row, entry and slot
  always @(posedge clk) begin
    if (reset) begin
      walk <= walk + 8'd1;
    end else begin
      walk <= 8'd0;
    end
  end

  // lookup pipeline
  bpu_lookup u_lookup (
    .clk(clk),
    .reset(reset),
    .repair(repair),
    .lkp_valid(lkp_valid),
    .lkp_pc(lkp_pc),
    .lkp_type(lkp_type),
    .lkp_tag(lkp_tag),
    .valid_1(valid_1),
    .live_1(live_1),
    .type_1(type_1),
    .tag_1(tag_1),
    .pc_hash(pc_hash),
    .stack_hash(stack_hash),
    .valid_2(valid_2),
    .reuse_2(reuse_2),
    .tag_2(tag_2),
    .valid_5(valid_5),
    .live_5(live_5),
    .tag_5(tag_5),
    .path_5(path_5),
    .live_6(live_6),
    .tag_6(tag_6)
  );

  bpu_recency u_recency (
    .clk(clk),
    .reset(reset),
    .lookup(valid_1),
    .backward(type_1[0]),
    .stack_hash(stack_hash),
    .restore(restore),
    .restore_stack(restore_stack),
    .restore_loop_hash(restore_loop_hash),
    .restore_loop_count(restore_loop_count),
    .restore_backward_count(restore_backward_count),
    .position(position),
    .loop_hash_next(loop_hash_next),
    .loop_count_next(loop_count_next),
    .backward_count_next(backward_count_next),
    .stack(stack)
  );

  bpu_snapshot u_snapshot (
    .clk(clk),
    .read_enable(res_valid),
    .read_address(res_tag),
    .read_data(restore_stack),
    .write_enable(valid_2),
    .write_address(tag_2),
    .write_data(stack)
  );

  bpu_history #(.PATH_ENTRIES(PATH_ENTRIES)) u_history (
    .clk(clk),
    .scan_en(scan_en),
    .reset(reset),
    .walk(walk),
    .push(live_5),
    .push_taken(taken),
    .push_path(path_5),
    .restore(restore),
    .restore_below(restore_below),
    .restore_taken(restore_taken),
    .window_newest(train_window_newest),
    .head(head),
    .history(history),
    .path(path),
    .window_history(window_history),
    .window_path(window_path)
  );

  bpu_hash #(.SMALL_TABLES(SMALL_TABLES), .PATH_ENTRIES(PATH_ENTRIES)) u_lookup_hash (
    .pc_hash(pc_hash),
    .kind(type_1),
    .position(position),
    .loop_count(loop_count_next),
    .backward_count(backward_count_next),
    .history(history),
    .path(path),
    .large_index(large_index),
    .small_index(small_index)
  );

  // weight tables and the large tables' update queue
  bpu_update_queue u_update_queue (
    .clk(clk),
    .scan_en(scan_en),
    .reset(reset),
    .lookup(valid_1),
    .reuse(live_1),
    .reuse_tag(tag_1),
    .push(push),
    .push_index(push_index),
    .push_direction(push_direction),
    .push_tag(push_tag),
    .full(queue_full),
    .read_access(read_access),
    .write_access(write_access),
    .fill(fill),
    .head_index(head_index),
    .head_direction(head_direction)
  );

  bpu_large_table u_large_0 (
    .clk(clk),
    .scan_en(scan_en),
    .reset(reset),
    .walk(walk),
    .lookup(valid_1),
    .lookup_index(large_index[11:0]),
    .read_access(read_access),
    .write_access(write_access),
    .fill(fill),
    .head_index(head_index[11:0]),
    .head_direction(head_direction),
    .weight(large_weight[7:0])
  );

  bpu_large_table u_large_1 (
    .clk(clk),
    .scan_en(scan_en),
    .reset(reset),
    .walk(walk),
    .lookup(valid_1),
    .lookup_index(large_index[23:12]),
    .read_access(read_access),
    .write_access(write_access),
    .fill(fill),
    .head_index(head_index[23:12]),
    .head_direction(head_direction),
    .weight(large_weight[15:8])
  );

  bpu_large_table u_large_2 (
    .clk(clk),
    .scan_en(scan_en),
    .reset(reset),
    .walk(walk),
    .lookup(valid_1),
    .lookup_index(large_index[35:24]),
    .read_access(read_access),
    .write_access(write_access),
    .fill(fill),
    .head_index(head_index[35:24]),
    .head_direction(head_direction),
    .weight(large_weight[23:16])
  );

  bpu_large_table u_large_3 (
    .clk(clk),
    .scan_en(scan_en),
    .reset(reset),
    .walk(walk),
    .lookup(valid_1),
    .lookup_index(large_index[47:36]),
    .read_access(read_access),
    .write_access(write_access),
    .fill(fill),
    .head_index(head_index[47:36]),
    .head_direction(head_direction),
    .weight(large_weight[31:24])
  );

  genvar table_number;
  generate
    for (table_number = 0; table_number < SMALL_TABLES; table_number = table_number + 1) begin : small_table
      bpu_small_table u_small (
        .clk(clk),
        .scan_en(scan_en),
        .reset(reset),
        .lookup_index(small_index[6*table_number +: 6]),
        .train_index(train_index[6*table_number +: 6]),
        .write(small_write),
        .write_data(small_data[6*table_number +: 6]),
        .weight(small_weight[6*table_number +: 6]),
        .train_weight(small_read[6*table_number +: 6])
      );
    end
  endgenerate

  // sum and prediction
  bpu_sum #(.SMALL_TABLES(SMALL_TABLES)) u_sum (
    .clk(clk),
    .reset(reset),
    .large_weight(large_weight),
    .small_weight(small_weight),
    .valid_5(valid_5),
    .tag_5(tag_5),
    .threshold(threshold),
    .predict_disable(predict_disable),
    .prd_valid(prd_valid),
    .prd_taken(prd_taken),
    .prd_conf(prd_conf),
    .prd_tag(prd_tag),
    .taken(taken),
    .low_confidence(low_confidence)
  );

  // CONTROL.TRAIN_MISPREDICT_ONLY clears the low-confidence flag that the record keeps for a prediction
  // formed while it is set, so that only a mispredict trains that prediction
  assign predict_low = low_confidence & ~train_mispredict_only;

  // records, resolve and repair
  bpu_record u_record (
    .clk(clk),
    .scan_en(scan_en),
    .reset(reset),
    .res_valid(res_valid),
    .res_tag(res_tag),
    .res_taken(res_taken),
    .res_mispredict(res_mispredict),
    .train_enable(train_enable),
    .lookup(live_1),
    .lookup_tag(tag_1),
    .pc_hash(pc_hash),
    .kind(type_1),
    .window_newest(head - 8'd1),
    .position(position),
    .loop_hash(loop_hash_next),
    .loop_count(loop_count_next),
    .backward_count(backward_count_next),
    .reuse(reuse_2),
    .reuse_tag(tag_2),
    .predict(live_5),
    .predict_tag(tag_5),
    .predict_pointer(head[2:0]),
    .predict_low(predict_low),
    .predicted_set(live_6),
    .predicted_tag(tag_6),
    .trainer_idle(trainer_idle),
    .repair(repair),
    .dropped(dropped),
    .restore(restore),
    .restore_below(restore_below),
    .restore_taken(restore_taken),
    .restore_loop_hash(restore_loop_hash),
    .restore_loop_count(restore_loop_count),
    .restore_backward_count(restore_backward_count),
    .start(start),
    .retire_pointer(retire_pointer),
    .train_pc_hash(train_pc_hash),
    .train_kind(train_kind),
    .train_window_newest(train_window_newest),
    .train_position(train_position),
    .train_loop_count(train_loop_count),
    .train_backward_count(train_backward_count),
    .train_outcome(train_outcome)
  );

  // trainer
  bpu_trainer #(.SMALL_TABLES(SMALL_TABLES), .PATH_ENTRIES(PATH_ENTRIES)) u_trainer (
    .clk(clk),
    .scan_en(scan_en),
    .reset(reset),
    .start(start),
    .start_tag(retire_pointer),
    .pc_hash(train_pc_hash),
    .kind(train_kind),
    .position(train_position),
    .loop_count(train_loop_count),
    .backward_count(train_backward_count),
    .outcome(train_outcome),
    .window_history(window_history),
    .window_path(window_path),
    .reuse(live_1),
    .reuse_tag(tag_1),
    .small_read(small_read),
    .queue_full(queue_full),
    .idle(trainer_idle),
    .push(push),
    .skipped(skipped),
    .push_index(push_index),
    .push_direction(push_direction),
    .push_tag(push_tag),
    .small_index(train_index),
    .small_write(small_write),
    .small_data(small_data)
  );

  // the flow stitches the chains
  assign scan_out = 9'd0;

endmodule
