module bpu_large_table (
  input clk,
  input scan_en,
  input reset,
  input [7:0] walk,
  input lookup,
  input [11:0] lookup_index,
  input read_access,
  input write_access,
  input fill,
  input [11:0] head_index,
  input head_direction,
  output reg [7:0] weight
);

  reg [3:0] column_2;
  reg [127:0] row_buffer;
  reg [127:0] row_next;
  wire [63:0] bank_0_data;
  wire [63:0] bank_1_data;
  wire [127:0] row_read;
  wire [7:0] address;
  wire bank_0_enable;
  wire bank_1_enable;
  wire write;
  wire [127:0] write_data;
  wire [7:0] old_weight;
  wire [7:0] new_weight;
  wire row_clock;
  integer lane;

  // banks: a lookup enables the addressed one, training and the reset walk both
  assign address = lookup ? lookup_index[11:4] : (reset ? walk : head_index[11:4]);
  assign bank_0_enable = reset | (lookup & ~lookup_index[3]) | read_access | write_access;
  assign bank_1_enable = reset | (lookup & lookup_index[3]) | read_access | write_access;
  assign write = reset | write_access;
  assign write_data = row_buffer & {128{~reset}};

  bpu_ram_256x64 u_bank_0 (
    .clk(clk),
    .enable(bank_0_enable),
    .write(write),
    .address(address),
    .write_data(write_data[63:0]),
    .read_data(bank_0_data)
  );

  bpu_ram_256x64 u_bank_1 (
    .clk(clk),
    .enable(bank_1_enable),
    .write(write),
    .address(address),
    .write_data(write_data[127:64]),
    .read_data(bank_1_data)
  );

  // lookup read: column select, then bank select
  always @(posedge clk) begin
    column_2 <= lookup_index[3:0];
    weight <= column_2[3] ? bank_1_data[8*column_2[2:0] +: 8] : bank_0_data[8*column_2[2:0] +: 8];
  end

  // row buffer, filled in the cycle after the training read
  assign row_read = {bank_1_data, bank_0_data};
  assign old_weight = row_read[8*head_index[3:0] +: 8];
  assign new_weight = head_direction ? (old_weight == 8'h7f ? old_weight : old_weight + 8'd1) : (old_weight == 8'h80 ? old_weight : old_weight - 8'd1);

  always @(*) begin
    for (lane = 0; lane < 16; lane = lane + 1) begin
      row_next[8*lane +: 8] = lane == {28'd0, head_index[3:0]} ? new_weight : row_read[8*lane +: 8];
    end
  end

  bpu_clock_gate u_row_gate (
    .clk(clk),
    .enable(fill),
    .scan_en(scan_en),
    .gated_clk(row_clock)
  );

  always @(posedge row_clock) begin
    row_buffer <= row_next;
  end

endmodule
