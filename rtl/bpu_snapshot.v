module bpu_snapshot (
  input clk,
  input read_enable,
  input [5:0] read_address,
  output [127:0] read_data,
  input write_enable,
  input [5:0] write_address,
  input [127:0] write_data
);

  // entries 0 to 7 of the stack
  bpu_regfile_64x64 u_rf_0 (
    .clk(clk),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(read_data[63:0]),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_data(write_data[63:0])
  );

  // entries 8 to 15
  bpu_regfile_64x64 u_rf_1 (
    .clk(clk),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(read_data[127:64]),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_data(write_data[127:64])
  );

endmodule
