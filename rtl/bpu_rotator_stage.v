module bpu_rotator_stage #(
  parameter WIDTH = 1,
  parameter COUNT = 64,
  parameter SHIFT = 1
) (
  input [(COUNT+SHIFT)*WIDTH-1:0] data_in,
  input select,
  output [COUNT*WIDTH-1:0] data_out
);

  genvar entry;
  generate
    for (entry = 0; entry < COUNT; entry = entry + 1) begin : lane
      assign data_out[entry*WIDTH +: WIDTH] = select ? data_in[entry*WIDTH +: WIDTH] : data_in[(entry+SHIFT)*WIDTH +: WIDTH];
    end
  endgenerate

endmodule
