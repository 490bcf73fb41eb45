module fakeram_256x64 (
  output reg [63:0] rd_out,
  input [7:0] addr_in,
  input we_in,
  input [63:0] wd_in,
  input clk,
  input ce_in
);

  reg [63:0] mem [0:255];

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end
  end

  // Contents and read data start arbitrary, as in silicon, drawn from the simulator's seed. A four-state run
  // may keep them unknown with +memories_unknown.
  initial begin
    if (!$test$plusargs("memories_unknown")) begin
      for (int row = 0; row < 256; row++)
        mem[row] = {$urandom, $urandom};
      rd_out = {$urandom, $urandom};
    end
  end

  // table and bank from the instance name, which a flattened netlist keeps inside its escaped names
  int table_number = -1;
  int bank_number = -1;

  initial begin
    string name;
    name = $sformatf("%m");
    for (int i = 0; i + 6 < name.len(); i++) begin
      if (name.substr(i, i + 5) == "large_" && name[i + 6] >= "0" && name[i + 6] <= "3")
        table_number = name[i + 6] - "0";
      if (name.substr(i, i + 4) == "bank_" && name[i + 5] >= "0" && name[i + 5] <= "1")
        bank_number = name[i + 5] - "0";
    end
    if (table_number >= 0 && bank_number >= 0)
      macro_pins::instances[table_number][bank_number]++;
  end

  always @(posedge clk) begin
    if (table_number >= 0 && bank_number >= 0) begin
      macro_pins::edges[table_number][bank_number] <= macro_pins::edges[table_number][bank_number] + 1;
      macro_pins::enable[table_number][bank_number] <= ce_in;
      macro_pins::write[table_number][bank_number] <= we_in;
      macro_pins::address[table_number][bank_number] <= addr_in;
      macro_pins::write_data[table_number][bank_number] <= wd_in;
    end
  end

endmodule
