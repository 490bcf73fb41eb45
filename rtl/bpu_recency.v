module bpu_recency (
  input clk,
  input reset,
  input lookup,
  input backward,
  input [7:0] stack_hash,
  input restore,
  input [127:0] restore_stack,
  input [7:0] restore_loop_hash,
  input [5:0] restore_loop_count,
  input [5:0] restore_backward_count,
  output reg [4:0] position,
  output [7:0] loop_hash_next,
  output [5:0] loop_count_next,
  output [5:0] backward_count_next,
  output reg [127:0] stack
);

  reg [7:0] loop_hash;
  reg [5:0] loop_count;
  reg [5:0] backward_count;
  reg [15:0] match;
  reg [15:0] match_above;
  reg [127:0] stack_next;
  wire loop_match;
  wire [5:0] loop_increment;
  wire [5:0] backward_increment;
  integer entry;

  // match and move to front
  always @(*) begin
    for (entry = 0; entry < 16; entry = entry + 1) begin
      match[entry] = stack[8*entry +: 8] == stack_hash;
    end
  end

  always @(*) begin
    match_above[0] = 1'b0;
    for (entry = 1; entry < 16; entry = entry + 1) begin
      match_above[entry] = match_above[entry-1] | match[entry-1];
    end
  end

  always @(*) begin
    stack_next[7:0] = stack_hash;
    for (entry = 1; entry < 16; entry = entry + 1) begin
      stack_next[8*entry +: 8] = match_above[entry] ? stack[8*entry +: 8] : stack[8*(entry-1) +: 8];
    end
  end

  always @(*) begin
    position = 5'd16;
    for (entry = 15; entry >= 0; entry = entry - 1) begin
      if (match[entry]) begin
        position = entry[4:0];
      end
    end
  end

  // loop and backward-branch counters
  assign loop_match = stack_hash == loop_hash;
  assign loop_increment = loop_count + {5'd0, ~&loop_count};
  assign backward_increment = backward_count + {5'd0, ~&backward_count};
  assign loop_hash_next = backward ? stack_hash : loop_hash;
  assign loop_count_next = backward ? (loop_match ? loop_increment : 6'd0) : loop_count;
  assign backward_count_next = backward ? 6'd0 : backward_increment;

  // the restore overrides the update of a squashed lookup in the same cycle
  always @(posedge clk) begin
    if (reset) begin
      stack <= 128'd0;
      loop_hash <= 8'd0;
      loop_count <= 6'd0;
      backward_count <= 6'd0;
    end else if (restore) begin
      stack <= restore_stack;
      loop_hash <= restore_loop_hash;
      loop_count <= restore_loop_count;
      backward_count <= restore_backward_count;
    end else if (lookup) begin
      stack <= stack_next;
      loop_hash <= loop_hash_next;
      loop_count <= loop_count_next;
      backward_count <= backward_count_next;
    end
  end

endmodule
