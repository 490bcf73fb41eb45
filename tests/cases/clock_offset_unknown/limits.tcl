# Bounds that the netlist of clock_insertion_long meets, with a release 3.0 offset under another name for its
# memory, as if the instance had been renamed.
set clock_insertion_limits {
  SS {
    clk {window {0 1000} register_skew 1000 total_skew 1000 memory_pins 1}
    cfg_clk {window {0 1000} register_skew 1000 total_skew 1000 memory_pins 0}
  }
}
set clock_memory_offsets_release 3.0
set clock_memory_offsets {SS {u_memory/clk -838.1}}
