module bpu_record (
  input clk,
  input scan_en,
  input reset,
  input res_valid,
  input [5:0] res_tag,
  input res_taken,
  input res_mispredict,
  input train_enable,
  input lookup,
  input [5:0] lookup_tag,
  input [15:0] pc_hash,
  input [1:0] kind,
  input [7:0] window_newest,
  input [4:0] position,
  input [7:0] loop_hash,
  input [5:0] loop_count,
  input [5:0] backward_count,
  input reuse,
  input [5:0] reuse_tag,
  input predict,
  input [5:0] predict_tag,
  input [2:0] predict_pointer,
  input predict_low,
  input predicted_set,
  input [5:0] predicted_tag,
  input trainer_idle,
  output repair,
  output dropped,
  output reg restore,
  output [7:0] restore_below,
  output reg restore_taken,
  output [7:0] restore_loop_hash,
  output [5:0] restore_loop_count,
  output [5:0] restore_backward_count,
  output start,
  output reg [5:0] retire_pointer,
  output [15:0] train_pc_hash,
  output [1:0] train_kind,
  output [7:0] train_window_newest,
  output [4:0] train_position,
  output [5:0] train_loop_count,
  output [5:0] train_backward_count,
  output train_outcome
);

  localparam FIELDS = 51;

  reg [63:0] predicted_last;
  reg [63:0] resolved_last;
  reg [63:0] pending_last;
  reg [63:0] outcome_last;
  reg [5:0] pointer_last;
  reg res_valid_last;
  reg [5:0] res_tag_last;
  reg res_taken_last;
  reg res_mispredict_last;
  reg train_enable_last;
  reg retire_last;
  reg [10:0] restore_fields;
  wire [64*FIELDS-1:0] lookup_fields;
  wire [191:0] predict_pointers;
  wire [63:0] low;
  wire [63:0] hit_last;
  wire [63:0] pending_set_last;
  wire [63:0] greater;
  wire [63:0] below;
  wire [63:0] younger;
  wire [63:0] clear_last;
  wire [63:0] lookup_hit;
  wire [63:0] reuse_hit;
  wire [63:0] predicted_hit;
  wire [63:0] predict_hit;
  wire [63:0] retire_clear;
  wire [63:0] predicted;
  wire [63:0] resolved;
  wire [63:0] pending;
  wire [63:0] outcome;
  wire [63:0] acceptable;
  wire wrap;
  wire pending_now;
  wire retire;
  wire [2:0] pointer_offset;
  wire [7:0] restore_window_newest;
  wire [2:0] restore_pointer;

  genvar tag;
  generate
    for (tag = 0; tag < 64; tag = tag + 1) begin : entry
      reg [FIELDS-1:0] lookup_value;
      reg [3:0] predict_value;
      wire lookup_clock;
      wire predict_clock;

      bpu_clock_gate u_lookup_gate (
        .clk(clk),
        .enable(reset | lookup_hit[tag]),
        .scan_en(scan_en),
        .gated_clk(lookup_clock)
      );

      bpu_clock_gate u_predict_gate (
        .clk(clk),
        .enable(reset | predict_hit[tag]),
        .scan_en(scan_en),
        .gated_clk(predict_clock)
      );

      always @(posedge lookup_clock) begin
        lookup_value <= {pc_hash, kind, window_newest, position, loop_hash, loop_count, backward_count};
      end

      always @(posedge predict_clock) begin
        predict_value <= {predict_pointer, predict_low};
      end

      assign lookup_fields[FIELDS*tag +: FIELDS] = lookup_value;
      assign predict_pointers[3*tag +: 3] = predict_value[3:1];
      assign low[tag] = predict_value[0];

      assign hit_last[tag] = res_valid_last & (res_tag_last == tag) & predicted_last[tag] & ~resolved_last[tag];
      assign lookup_hit[tag] = lookup & (lookup_tag == tag);
      assign reuse_hit[tag] = reuse & (reuse_tag == tag);
      assign predicted_hit[tag] = predicted_set & (predicted_tag == tag);
      assign predict_hit[tag] = predict & (predict_tag == tag);
      assign retire_clear[tag] = retire_last & (pointer_last == tag);
    end
  endgenerate

  // tag state
  // The registers hold the state of the last cycle and its resolve, reuse, prediction
  // and retirement, and this cycle's state is formed from them, so that the resolve
  // pins and the late repair decision reach only a few registers.
  assign pending_set_last = hit_last & {64{train_enable_last}} & ({64{res_mispredict_last}} | low);
  assign greater = {{63{1'b1}}, 1'b0} << res_tag_last;
  assign below = ~({64{1'b1}} << pointer_last);
  assign wrap = res_tag_last >= pointer_last;
  assign younger = wrap ? (greater | below) : (greater & below);
  assign clear_last = younger & {64{restore}};

  assign predicted = ((predicted_last & ~reuse_hit & ~retire_clear) | predicted_hit) & ~clear_last;
  assign resolved = (resolved_last | hit_last) & ~reuse_hit & ~retire_clear & ~clear_last;
  assign pending = (pending_last | pending_set_last) & ~reuse_hit & ~clear_last;
  assign outcome = (hit_last & {64{res_taken_last}}) | (outcome_last & ~hit_last);

  always @(posedge clk) begin
    if (reset) begin
      predicted_last <= 64'd0;
      resolved_last <= 64'd0;
      pending_last <= 64'd0;
      outcome_last <= 64'd0;
      retire_pointer <= 6'd0;
      pointer_last <= 6'd0;
      res_valid_last <= 1'b0;
      retire_last <= 1'b0;
      restore <= 1'b0;
    end else begin
      predicted_last <= predicted;
      resolved_last <= resolved;
      pending_last <= pending;
      outcome_last <= outcome;
      retire_pointer <= retire_pointer + {5'd0, retire | (lookup & (lookup_tag == retire_pointer) & predicted[retire_pointer])};
      pointer_last <= retire_pointer;
      res_valid_last <= res_valid;
      retire_last <= retire;
      restore <= repair;
    end
  end

  always @(posedge clk) begin
    res_tag_last <= res_tag;
    res_taken_last <= res_taken;
    res_mispredict_last <= res_mispredict;
    train_enable_last <= train_enable;
  end

  // resolve of this cycle
  assign acceptable = predicted & ~resolved;
  assign repair = res_valid & res_mispredict & acceptable[res_tag];
  assign pending_now = res_valid & (res_tag == lookup_tag) & acceptable[lookup_tag] & train_enable & (res_mispredict | low[lookup_tag]);
  assign dropped = lookup & predicted[lookup_tag] & (pending[lookup_tag] | pending_now);

  // retirement at the pointer
  assign retire = trainer_idle & predicted[retire_pointer] & resolved[retire_pointer] & ~(lookup & (lookup_tag == retire_pointer));
  assign start = retire & pending[retire_pointer];

  // repair reads: the pointers at every resolve, for the restore in the next cycle,
  // and the counters in that cycle, when the record of the tag cannot have changed
  always @(posedge clk) begin
    restore_fields[10:3] <= lookup_fields[FIELDS*res_tag+25 +: 8];
    restore_fields[2:0] <= predict_pointers[3*res_tag +: 3];
    restore_taken <= res_taken;
  end

  assign restore_window_newest = restore_fields[10:3];
  assign restore_pointer = restore_fields[2:0];
  assign restore_loop_hash = lookup_fields[FIELDS*res_tag_last+12 +: 8];
  assign restore_loop_count = lookup_fields[FIELDS*res_tag_last+6 +: 6];
  assign restore_backward_count = lookup_fields[FIELDS*res_tag_last +: 6];

  // the push slot lies at most four slots above the hash pointer, so its low bits fix it
  assign pointer_offset = restore_pointer - restore_window_newest[2:0] - 3'd1;
  assign restore_below = restore_window_newest + {5'd0, pointer_offset};

  // trainer read
  assign train_pc_hash = lookup_fields[FIELDS*retire_pointer+35 +: 16];
  assign train_kind = lookup_fields[FIELDS*retire_pointer+33 +: 2];
  assign train_window_newest = lookup_fields[FIELDS*retire_pointer+25 +: 8];
  assign train_position = lookup_fields[FIELDS*retire_pointer+20 +: 5];
  assign train_loop_count = lookup_fields[FIELDS*retire_pointer+6 +: 6];
  assign train_backward_count = lookup_fields[FIELDS*retire_pointer +: 6];
  assign train_outcome = outcome[retire_pointer];

endmodule
