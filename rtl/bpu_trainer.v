module bpu_trainer #(
  parameter SMALL_TABLES = 12,
  parameter PATH_ENTRIES = 8
) (
  input clk,
  input scan_en,
  input reset,
  input start,
  input [5:0] start_tag,
  input [15:0] pc_hash,
  input [1:0] kind,
  input [4:0] position,
  input [5:0] loop_count,
  input [5:0] backward_count,
  input outcome,
  input [63:0] window_history,
  input [3*PATH_ENTRIES-1:0] window_path,
  input reuse,
  input [5:0] reuse_tag,
  input [6*SMALL_TABLES-1:0] small_read,
  output idle,
  input queue_full,
  output push,
  output skipped,
  output [47:0] push_index,
  output push_direction,
  output [5:0] push_tag,
  output reg [6*SMALL_TABLES-1:0] small_index,
  output small_write,
  output reg [6*SMALL_TABLES-1:0] small_data
);

  reg [1:0] step;
  reg cancelled;
  reg [5:0] tag_0;
  reg [15:0] pc_hash_0;
  reg [1:0] kind_0;
  reg [4:0] position_0;
  reg [5:0] loop_count_0;
  reg [5:0] backward_count_0;
  reg outcome_0;
  reg [63:0] history_0;
  reg [3*PATH_ENTRIES-1:0] path_0;
  reg [6*SMALL_TABLES-1:0] small_weight;
  wire [6*SMALL_TABLES-1:0] small_hash;
  wire cancel;
  wire record_clock;
  wire index_clock;
  wire weight_clock;
  integer table_number;

  // steps: 0 is the cycle of the start, then 1 to 3
  assign idle = step == 2'd0;
  assign cancel = ~idle & reuse & (reuse_tag == tag_0);

  always @(posedge clk) begin
    if (reset) begin
      step <= 2'd0;
      cancelled <= 1'b0;
    end else begin
      step <= idle ? {1'b0, start} : step + 2'd1;
      cancelled <= ~idle & (cancelled | cancel);
    end
  end

  // step 0: record and history window
  bpu_clock_gate u_record_gate (
    .clk(clk),
    .enable(idle),
    .scan_en(scan_en),
    .gated_clk(record_clock)
  );

  always @(posedge record_clock) begin
    tag_0 <= start_tag;
    pc_hash_0 <= pc_hash;
    kind_0 <= kind;
    position_0 <= position;
    loop_count_0 <= loop_count;
    backward_count_0 <= backward_count;
    outcome_0 <= outcome;
    history_0 <= window_history;
    path_0 <= window_path;
  end

  // step 1: indices again, and the large-table queue entries
  bpu_hash #(.SMALL_TABLES(SMALL_TABLES), .PATH_ENTRIES(PATH_ENTRIES)) u_hash (
    .pc_hash(pc_hash_0),
    .kind(kind_0),
    .position(position_0),
    .loop_count(loop_count_0),
    .backward_count(backward_count_0),
    .history(history_0),
    .path(path_0),
    .large_index(push_index),
    .small_index(small_hash)
  );

  assign push = (step == 2'd1) & ~cancelled & ~cancel & ~queue_full;
  assign skipped = (step == 2'd1) & ~cancelled & ~cancel & queue_full;
  assign push_direction = outcome_0;
  assign push_tag = tag_0;

  bpu_clock_gate u_index_gate (
    .clk(clk),
    .enable(step == 2'd1),
    .scan_en(scan_en),
    .gated_clk(index_clock)
  );

  always @(posedge index_clock) begin
    small_index <= small_hash;
  end

  // step 2: small-table weights through the second read port
  bpu_clock_gate u_weight_gate (
    .clk(clk),
    .enable(step == 2'd2),
    .scan_en(scan_en),
    .gated_clk(weight_clock)
  );

  always @(posedge weight_clock) begin
    small_weight <= small_read;
  end

  // step 3: one step toward the outcome, saturating
  assign small_write = (step == 2'd3) & ~cancelled & ~cancel;

  always @(*) begin
    for (table_number = 0; table_number < SMALL_TABLES; table_number = table_number + 1) begin
      if (outcome_0) begin
        small_data[6*table_number +: 6] = small_weight[6*table_number +: 6] + {5'd0, small_weight[6*table_number +: 6] != 6'd31};
      end else begin
        small_data[6*table_number +: 6] = small_weight[6*table_number +: 6] - {5'd0, small_weight[6*table_number +: 6] != 6'd32};
      end
    end
  end

endmodule
