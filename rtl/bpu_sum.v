module bpu_sum #(
  parameter SMALL_TABLES = 12
) (
  input clk,
  input reset,
  input [31:0] large_weight,
  input [6*SMALL_TABLES-1:0] small_weight,
  input valid_5,
  input [5:0] tag_5,
  input [9:0] threshold,
  input predict_disable,
  output reg prd_valid,
  output reg prd_taken,
  output reg [9:0] prd_conf,
  output reg [5:0] prd_tag,
  output taken,
  output low_confidence
);

  localparam TERMS = 4 + SMALL_TABLES;
  localparam GROUPS = (TERMS + 3) / 4;

  reg [40*GROUPS-1:0] terms;
  reg [10*GROUPS-1:0] partial;
  reg [11:0] sum;
  reg [11:0] total;
  wire [11:0] magnitude;
  wire [9:0] confidence;
  integer term;
  integer group;

  function [6:0] transfer;
    input [5:0] value;
    begin
      case (value[5:4])
        2'b01: transfer = {value, 1'b0} - 7'd15;
        2'b10: transfer = {value, 1'b0} + 7'd16;
        default: transfer = {value[5], value};
      endcase
    end
  endfunction

  // cycle 3: transfer function and groups of four
  always @(*) begin
    terms = {40*GROUPS{1'b0}};
    for (term = 0; term < 4; term = term + 1) begin
      terms[10*term +: 10] = {{2{large_weight[8*term+7]}}, large_weight[8*term +: 8]};
    end
    for (term = 0; term < SMALL_TABLES; term = term + 1) begin
      terms[10*(term+4) +: 10] = {{3{small_weight[6*term+5]}}, transfer(small_weight[6*term +: 6])};
    end
  end

  always @(posedge clk) begin
    for (group = 0; group < GROUPS; group = group + 1) begin
      partial[10*group +: 10] <= terms[40*group +: 10] + terms[40*group+10 +: 10] + terms[40*group+20 +: 10] + terms[40*group+30 +: 10];
    end
  end

  // cycle 4: rest of the tree
  always @(*) begin
    total = 12'd0;
    for (group = 0; group < GROUPS; group = group + 1) begin
      total = total + {{2{partial[10*group+9]}}, partial[10*group +: 10]};
    end
  end

  always @(posedge clk) begin
    sum <= total;
  end

  // cycle 5: sign, magnitude and threshold
  // A disabled prediction is not taken both at the pins and in the speculative history, so that the
  // history follows the path that the core fetches.
  assign taken = ~sum[11] & ~predict_disable;
  assign magnitude = sum[11] ? 12'd0 - sum : sum;
  assign confidence = |magnitude[11:10] ? 10'd1023 : magnitude[9:0];
  assign low_confidence = confidence < threshold;

  always @(posedge clk) begin
    if (reset) begin
      prd_valid <= 1'b0;
      prd_taken <= 1'b0;
      prd_conf <= 10'd0;
      prd_tag <= 6'd0;
    end else begin
      prd_valid <= valid_5;
      prd_taken <= valid_5 & taken;
      prd_conf <= confidence & {10{valid_5}};
      prd_tag <= tag_5 & {6{valid_5}};
    end
  end

endmodule
