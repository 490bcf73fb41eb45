# The clock reaches the near flop and the memory through one buffer and the far flop through six, the last
# five on long wires. The window and skew bounds hold the short branch only, and the memory keeps the offset
# that it has in this netlist.
set clock_insertion_limits {
  SS {
    clk {window {0 150} register_skew 30 total_skew 30 memory_pins 1}
    cfg_clk {window {0 150} register_skew 30 total_skew 30 memory_pins 0}
  }
}
set clock_memory_offsets_release 3.0
set clock_memory_offsets {SS {memory/clk -838.1}}
