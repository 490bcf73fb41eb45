module bpu_small_table (
  input clk,
  input scan_en,
  input reset,
  input [5:0] lookup_index,
  input [5:0] train_index,
  input write,
  input [5:0] write_data,
  output reg [5:0] weight,
  output [5:0] train_weight
);

  reg [5:0] index_2;
  wire [383:0] entries;
  wire [5:0] entry_data;
  wire [63:0] entry_enable;
  wire [63:0] entry_clock;
  wire table_clock;

  // entries, each behind its own clock gate, all open in reset
  // The entry gates sit behind one gate of the table, so that their clock pins switch only in the cycles in
  // which the table is written.
  assign entry_data = write_data & {6{~reset}};

  bpu_clock_gate u_table_gate (
    .clk(clk),
    .enable(|entry_enable),
    .scan_en(scan_en),
    .gated_clk(table_clock)
  );

  genvar entry;
  generate
    for (entry = 0; entry < 64; entry = entry + 1) begin : row
      reg [5:0] value;

      assign entry_enable[entry] = reset | (write & (train_index == entry));

      bpu_clock_gate u_gate (
        .clk(table_clock),
        .enable(entry_enable[entry]),
        .scan_en(scan_en),
        .gated_clk(entry_clock[entry])
      );

      always @(posedge entry_clock[entry]) begin
        value <= entry_data;
      end

      assign entries[6*entry +: 6] = value;
    end
  endgenerate

  // lookup read port
  always @(posedge clk) begin
    index_2 <= lookup_index;
    weight <= entries[6*index_2 +: 6];
  end

  // trainer read port
  assign train_weight = entries[6*train_index +: 6];

endmodule
