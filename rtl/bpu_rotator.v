module bpu_rotator #(
  parameter WIDTH = 1,
  parameter COUNT = 64
) (
  input [256*WIDTH-1:0] slots,
  input [7:0] newest,
  output [COUNT*WIDTH-1:0] window
);

  // Entry k of stage b stands for the slot newest - k + 2**b - 1, so each stage
  // keeps only the entries that the window still needs.
  wire [(COUNT+255)*WIDTH-1:0] stage_8;
  wire [(COUNT+127)*WIDTH-1:0] stage_7;
  wire [(COUNT+63)*WIDTH-1:0] stage_6;
  wire [(COUNT+31)*WIDTH-1:0] stage_5;
  wire [(COUNT+15)*WIDTH-1:0] stage_4;
  wire [(COUNT+7)*WIDTH-1:0] stage_3;
  wire [(COUNT+3)*WIDTH-1:0] stage_2;
  wire [(COUNT+1)*WIDTH-1:0] stage_1;

  genvar entry;
  generate
    for (entry = 0; entry < COUNT + 255; entry = entry + 1) begin : reverse
      assign stage_8[entry*WIDTH +: WIDTH] = slots[((255 - entry) & 255)*WIDTH +: WIDTH];
    end
  endgenerate

  bpu_rotator_stage #(.WIDTH(WIDTH), .COUNT(COUNT + 127), .SHIFT(128)) u_stage_7 (
    .data_in(stage_8),
    .select(newest[7]),
    .data_out(stage_7)
  );

  bpu_rotator_stage #(.WIDTH(WIDTH), .COUNT(COUNT + 63), .SHIFT(64)) u_stage_6 (
    .data_in(stage_7),
    .select(newest[6]),
    .data_out(stage_6)
  );

  bpu_rotator_stage #(.WIDTH(WIDTH), .COUNT(COUNT + 31), .SHIFT(32)) u_stage_5 (
    .data_in(stage_6),
    .select(newest[5]),
    .data_out(stage_5)
  );

  bpu_rotator_stage #(.WIDTH(WIDTH), .COUNT(COUNT + 15), .SHIFT(16)) u_stage_4 (
    .data_in(stage_5),
    .select(newest[4]),
    .data_out(stage_4)
  );

  bpu_rotator_stage #(.WIDTH(WIDTH), .COUNT(COUNT + 7), .SHIFT(8)) u_stage_3 (
    .data_in(stage_4),
    .select(newest[3]),
    .data_out(stage_3)
  );

  bpu_rotator_stage #(.WIDTH(WIDTH), .COUNT(COUNT + 3), .SHIFT(4)) u_stage_2 (
    .data_in(stage_3),
    .select(newest[2]),
    .data_out(stage_2)
  );

  bpu_rotator_stage #(.WIDTH(WIDTH), .COUNT(COUNT + 1), .SHIFT(2)) u_stage_1 (
    .data_in(stage_2),
    .select(newest[1]),
    .data_out(stage_1)
  );

  bpu_rotator_stage #(.WIDTH(WIDTH), .COUNT(COUNT), .SHIFT(1)) u_stage_0 (
    .data_in(stage_1),
    .select(newest[0]),
    .data_out(window)
  );

endmodule
