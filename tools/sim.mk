BENCH_THREADS ?= 4

# two-state build for the bench, as sign-off builds it: $(1) top, $(2) build folder, then the files
BENCH_BUILD_FAST = verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  -j $(BENCH_THREADS) --top-module $(1) -Mdir $(2) -o $(1)
BENCH_RUN_FAST = $(2)/$(1)

# four-state run, compiled and run in one step: $(1) top, $(2) cache folder, then the files and plusargs
BENCH_RUN_FOUR_STATE = $(SIM) sim --top $(1) --timescale 1ns/1ps --threads $(BENCH_THREADS) --cache $(2)

# four-state netlist run with the kit's cell models and no timing: $(1) top, $(2) cache folder, $(3) include folder, then the files
NETLIST_RUN_FOUR_STATE = $(SIM) sim --top $(1) --timescale 1ns/1ps --threads $(BENCH_THREADS) --cache $(2) -nospecify +incdir+$(3)
