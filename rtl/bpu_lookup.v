module bpu_lookup (
  input clk,
  input reset,
  input repair,
  input lkp_valid,
  input [47:0] lkp_pc,
  input [1:0] lkp_type,
  input [5:0] lkp_tag,
  output reg valid_1,
  output reg live_1,
  output reg [1:0] type_1,
  output reg [5:0] tag_1,
  output [15:0] pc_hash,
  output [7:0] stack_hash,
  output reg valid_2,
  output reg reuse_2,
  output reg [5:0] tag_2,
  output reg valid_5,
  output reg live_5,
  output reg [5:0] tag_5,
  output reg [2:0] path_5,
  output reg live_6,
  output reg [5:0] tag_6
);

  reg [47:2] pc_1;
  reg live_2;
  reg valid_3;
  reg valid_4;
  reg live_3;
  reg live_4;
  reg [5:0] tag_3;
  reg [5:0] tag_4;
  reg [2:0] path_2;
  reg [2:0] path_3;
  reg [2:0] path_4;

  // cycle 0 input registers
  always @(posedge clk) begin
    if (reset) begin
      valid_1 <= 1'b0;
      live_1 <= 1'b0;
    end else begin
      valid_1 <= lkp_valid;
      live_1 <= lkp_valid & ~repair;
    end
  end

  always @(posedge clk) begin
    pc_1 <= lkp_pc[47:2];
    type_1 <= lkp_type;
    tag_1 <= lkp_tag;
  end

  // cycle 1 hashes
  assign pc_hash = pc_1[17:2] ^ pc_1[33:18] ^ {2'b00, pc_1[47:34]};
  assign stack_hash = pc_hash[7:0] ^ pc_hash[15:8];

  // stages 2 to 6, where a repair squashes every lookup in flight after the end of its own cycle
  always @(posedge clk) begin
    if (reset) begin
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      valid_4 <= 1'b0;
      valid_5 <= 1'b0;
      live_2 <= 1'b0;
      reuse_2 <= 1'b0;
      live_3 <= 1'b0;
      live_4 <= 1'b0;
      live_5 <= 1'b0;
      live_6 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
      valid_3 <= valid_2;
      valid_4 <= valid_3;
      valid_5 <= valid_4;
      live_2 <= live_1 & ~repair;
      reuse_2 <= live_1;
      live_3 <= live_2 & ~repair;
      live_4 <= live_3 & ~repair;
      live_5 <= live_4 & ~repair;
      live_6 <= live_5;
    end
  end

  always @(posedge clk) begin
    tag_2 <= tag_1;
    tag_3 <= tag_2;
    tag_4 <= tag_3;
    tag_5 <= tag_4;
    tag_6 <= tag_5;
    path_2 <= pc_hash[2:0];
    path_3 <= path_2;
    path_4 <= path_3;
    path_5 <= path_4;
  end

endmodule
