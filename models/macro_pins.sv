package macro_pins;

  // Pins of each large-table RAM as it sampled them at its last clock edge, by table and bank, for the
  // testbench. A RAM finds its place from its instance name.
  int          instances [4][2] = '{default: '{default: 0}};
  longint      edges [4][2];
  logic        enable [4][2];
  logic        write [4][2];
  logic [7:0]  address [4][2];
  logic [63:0] write_data [4][2];

endpackage
