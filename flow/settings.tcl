set design_top $::env(DESIGN_TOP)
set build_dir $::env(BUILD_DIR)
set platform_dir $::env(PLATFORM_DIR)
set asynchronous_inputs {rst_n cfg_rst_n}

# technology
set site asap7sc7p5t
set site_width 0.054
set tap_cell TAPCELL_ASAP7_75t_R
set tie_high {TIEHIx1_ASAP7_75t_R H}
set tie_low {TIELOx1_ASAP7_75t_R L}
set signal_layers M2-M7
set clock_layers M4-M7

# floorplan
# The outline was fixed at RTL freeze. It was derived from the synthesized netlist at 53% utilization and
# 2:1, and a change of synthesis no longer moves it.
set die_width 237.6
set die_height 120.96
set core_margin 2.16
set core_utilization 0.53
set core_aspect 0.5
set macro_grid_y 2.16
set ram_halo 1.08
set regfile_halo 1.08
set table_channel 10.8
set table_gap 10.8
set west_share 0.55
set regfile_center 0.38
set regfile_gap 2.16
set tap_distance 25
set regfile_inset 3.24

# scan
set scan_flops {
  DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
  DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R
  DFFHQNx3_ASAP7_75t_R SDFHx3_ASAP7_75t_R
}
set scan_chains_clk 8
set scan_chains_cfg_clk 1
set sync_first_stage stage_1
set sync_next_stage stage_2
set scan_out_gate AND2x2_ASAP7_75t_R

# power grid
set rail_width 0.018
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set m6_strap {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set m7_strap {width 0.544 spacing 0.256 pitch 10.8 offset 2.0}
set m8_strap {width 2.0 spacing 1.2 pitch 6.48 offset 4.0}
set m9_strap {width 2.0 spacing 1.2 pitch 10.8 offset 4.0}
set macro_m5_strap {width 0.12 spacing 0.072 pitch 2.16 offset 0.5}
set macro_m7_strap {width 0.544 spacing 0.256 pitch 4.32 offset 1.0}
set v6_cut_pitch 0.078
set v8_cut_pitch 0.114
# planned power of the memories in W, by clk period in ps
set macro_power {
  909 {fakeram_256x64 2.75e-3 fakeregfile_64x64 1.1e-3}
  1000 {fakeram_256x64 2.5e-3 fakeregfile_64x64 1.0e-3}
  1250 {fakeram_256x64 2.0e-3 fakeregfile_64x64 0.8e-3}
}
set supply_voltage 0.63

# placement
set place_density 0.62
set place_pad_left 0
set place_pad_right 0
set scan_band 5.4
set slvt_share_limit 0.32
# regions of the resolve side and the history, width and height in um
set resolve_region {10.0 20.0}
set history_region {36.0 50.0}

# spare cells
# A cluster holds the kinds of the change of release 1.1 and of common small fixes, with LVT copies of the
# simplest gates for a path with little slack. The clusters at the interface registers hold twice the change.
set spare_pitch 20.0
set spare_reach 25.0
set spare_reach_margin 3.0
set spare_line_width 4.0
set spare_search 20.0
set spare_kinds {
  sdff SDFHx1_ASAP7_75t_R 1
  inv INVx1_ASAP7_75t_R 3
  nand2 NAND2x1_ASAP7_75t_R 1
  nor2 NOR2x1_ASAP7_75t_R 1
  and2 AND2x2_ASAP7_75t_R 1
  or2 OR2x2_ASAP7_75t_R 1
  and3 AND3x1_ASAP7_75t_R 1
  and4 AND4x1_ASAP7_75t_R 1
  ao22 AO22x1_ASAP7_75t_R 1
  oa21 OA21x2_ASAP7_75t_R 1
  xor2 XOR2x1_ASAP7_75t_R 1
  buf BUFx12f_ASAP7_75t_R 1
  hold HB4xp67_ASAP7_75t_R 1
  inv_lvt INVx1_ASAP7_75t_L 1
  nand2_lvt NAND2x1_ASAP7_75t_L 1
  nor2_lvt NOR2x1_ASAP7_75t_L 1
}
set spare_interface_kinds {
  sdff SDFHx1_ASAP7_75t_R 2
  inv INVx1_ASAP7_75t_R 10
  nand2 NAND2x1_ASAP7_75t_R 2
  nor2 NOR2x1_ASAP7_75t_R 2
  and2 AND2x2_ASAP7_75t_R 4
  or2 OR2x2_ASAP7_75t_R 4
  and3 AND3x1_ASAP7_75t_R 4
  and4 AND4x1_ASAP7_75t_R 4
  ao22 AO22x1_ASAP7_75t_R 2
  oa21 OA21x2_ASAP7_75t_R 2
  xor2 XOR2x1_ASAP7_75t_R 1
  buf BUFx12f_ASAP7_75t_R 1
  hold HB4xp67_ASAP7_75t_R 1
  inv_lvt INVx1_ASAP7_75t_L 1
  nand2_lvt NAND2x1_ASAP7_75t_L 1
  nor2_lvt NOR2x1_ASAP7_75t_L 1
}

# clock tree
set cts_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set cts_root_buffer BUFx24_ASAP7_75t_R
set memory_clock_buffer BUFx12_ASAP7_75t_R
set cts_cluster_size 24
set cts_cluster_diameter 40
set cts_wire_layer M5
set cfg_clk_leaf_size 8
set cts_front_buffers {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R}
set cts_gate_branch_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx24_ASAP7_75t_R}
set cts_leaf_tolerance 4
set cts_late_band 8
set cts_gate_sizes {ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R}
set cts_balance_buffers {
  BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx16f_ASAP7_75t_R
  BUFx24_ASAP7_75t_R
}
# The trim leaves the root and its first trunk buffer alone and aims at the window that holds all but 5% of the
# registers at each end. The early spread at FF counts 1.5 times the late one at SS, the ratio of the skew bounds
# (52.7 and 36.0 ps).
set cts_balance_first_level 2
set cts_balance_share 0.05
set cts_balance_steps_down 2
set cts_balance_gain 1.0
set cts_balance_fast_weight 1.5
set memory_tap_buffer BUFx12_ASAP7_75t_R
set memory_tap_delay 60
set memory_pad_delay 32
set memory_tap_pads 3
set memory_tap_tries 14
set memory_tap_reach 40
set memory_tap_trunk_levels {2}
set memory_tap_tolerance 3
set memory_fast_share 0.55
# offset of each memory's clock pin from the mean register clock pin in ps, late at SS and early at FF, as on the
# final layout of release 2.2 with its extraction; a register file takes the mean of its two pins
# The snapshot register file rf_0 is aimed 6 ps earlier than in release 2.2, since the registers of release 3.0
# are clocked later and rf_0 at its old offset ends 0.4 ps past the upper end of its window at SS.
set memory_clock_offsets {
  u_large_0.u_bank_0.u_sram {8.4 10.4}
  u_large_0.u_bank_1.u_sram {8.3 10.4}
  u_large_1.u_bank_0.u_sram {-81.3 -36.0}
  u_large_1.u_bank_1.u_sram {-81.4 -36.1}
  u_large_2.u_bank_0.u_sram {1.0 1.9}
  u_large_2.u_bank_1.u_sram {0.8 1.8}
  u_large_3.u_bank_0.u_sram {-84.8 -36.6}
  u_large_3.u_bank_1.u_sram {-6.9 -2.5}
  u_snapshot.u_rf_0.u_rf {19.0 12.2}
  u_snapshot.u_rf_1.u_rf {-58.2 -23.3}
}
# setup slack that the repairs after the tree aim for, the largest floor of the stage report at 1 GHz, so that
# every stage keeps a reserve for a metal-only change and not the block's worst path alone
# At 0.909 ns few paths reach it, and the flavour stage takes the rest to the floor of +20 ps.
set setup_margin 60
set hold_margin 15

# routing
set route_adjustment 0.25
set route_iterations 64
set fill_cells {}
foreach vt {R L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}

# threshold flavours on the routed block
# The margin is the stage report's floor at 1.1 GHz and about 10 ps for the difference from sign-off's extraction.
set flavour_setup_margin 30
set flavour_hold_guard 20
set flavour_register_hold_guard 10
set flavour_rounds 20

# ECO on the routed block
set eco_setup_margin 0
set eco_hold_margin 5
# The tail trim aims 4 ps inside the latest late and the earliest early register clock pin at SS, with the sizes
# of the tree stage, at most two steps from a cell's own. A memory clock pin may move by at most 1 ps.
set eco_trim_first_level 3
set eco_trim_late 4
set eco_trim_early 4
set eco_trim_steps 2
set eco_trim_gain 0.5
set eco_trim_rounds 3
set eco_trim_memory_shift 1.0

# targets that the floorplan check holds the layout to
set utilization_tolerance 3.0
set top_signal_layer M7
set supply_pin_layer M9
set regfile_reach 32

# clock insertion from each clock port, in ps, as the integration notes give it: the window that every register
# and memory clock pin falls in, the skew over the registers, the skew with the memories, and the count of
# memory clock pins; measured on sign-off run r14 and held a few ps wider
# The tree of release 1.2 (run r19) is one buffer level deeper on its latest gated branches, which moved the
# latest pins 8 to 24 ps later at SS, so the upper ends of the windows follow the figures of that run.
# The register skew is held to 52.7 ps at SS, the figure of release 1.2, and to 36.0 ps at FF, that of release
# 2.2, while TT keeps 50 ps. Releases 2.0 to 2.2 hung plain register leaves on tree buffers that also drive clock
# gates, which clocked those registers 8 to 23 ps early (66.0 ps at SS on release 2.2), and a tree with that
# early end left too little room for a metal-only change. Each skew includes the gap between the early and the
# late arrival at one pin, 22.6 ps at the median at SS on release 3.0, which comes from the cell libraries' pin
# capacitance ranges: the timer loads each net with the low end early and the high end late.
set clock_insertion_limits {
  SS {
    clk {window {200 373} register_skew 52.7 total_skew 145 memory_pins 12}
    cfg_clk {window {60 71} register_skew 5 total_skew 5 memory_pins 0}
  }
  TT {
    clk {window {145 265} register_skew 50 total_skew 100 memory_pins 12}
    cfg_clk {window {43 52} register_skew 5 total_skew 5 memory_pins 0}
  }
  FF {
    clk {window {112 204} register_skew 36.0 total_skew 78 memory_pins 12}
    cfg_clk {window {33 41} register_skew 5 total_skew 5 memory_pins 0}
  }
}

# memory clock offsets of release 3.0 from the port reference register, in ps, as the clock insertion check
# measures them on the layout of sign-off run r36, which runs r37 and r38 rebuilt byte for byte: at SS the memory
# pin's early arrival less the register's late one, at FF its late arrival less the register's early one
# The snapshot register files carry the worst setup and the worst hold of the block on paths from the resolve
# pins, which launch at the reference register, so a tap that moves against it moves those slacks ps for ps.
set clock_memory_offsets_release 3.0
set clock_memory_offsets {
  SS {
    u_large_0.u_bank_0.u_sram/clk -6.8
    u_large_0.u_bank_1.u_sram/clk -6.0
    u_large_1.u_bank_0.u_sram/clk -87.8
    u_large_1.u_bank_1.u_sram/clk -92.5
    u_large_2.u_bank_0.u_sram/clk -14.2
    u_large_2.u_bank_1.u_sram/clk -15.2
    u_large_3.u_bank_0.u_sram/clk -87.1
    u_large_3.u_bank_1.u_sram/clk -18.5
    u_snapshot.u_rf_0.u_rf/rclk 2.6
    u_snapshot.u_rf_0.u_rf/wclk 3.3
    u_snapshot.u_rf_1.u_rf/rclk -55.0
    u_snapshot.u_rf_1.u_rf/wclk -54.3
  }
  FF {
    u_large_0.u_bank_0.u_sram/clk 17.3
    u_large_0.u_bank_1.u_sram/clk 18.0
    u_large_1.u_bank_0.u_sram/clk -30.3
    u_large_1.u_bank_1.u_sram/clk -33.1
    u_large_2.u_bank_0.u_sram/clk 9.1
    u_large_2.u_bank_1.u_sram/clk 13.3
    u_large_3.u_bank_0.u_sram/clk -32.6
    u_large_3.u_bank_1.u_sram/clk 4.5
    u_snapshot.u_rf_0.u_rf/rclk 23.1
    u_snapshot.u_rf_0.u_rf/wclk 23.7
    u_snapshot.u_rf_1.u_rf/rclk -13.2
    u_snapshot.u_rf_1.u_rf/wclk -12.7
  }
}

# setup floors of the stage report at 1 GHz, in ps
# Every row at SS keeps the smaller of the cap and its release 2.2 slack less the margin, and never less than the
# minimum. The change of release 2.2 took 32 ps from the cycle-5 flag path and 49 ps from the CONTROL load path,
# so each stage keeps reserve for a metal-only change of its own, not only the block's worst path. The slacks of
# release 2.2 are the rows of run r32 at 1.0 ns on the sign-off extraction of the changed layout.
set stage_floor_period 1000
set stage_floor_cap 60
set stage_floor_margin 8
set stage_floor_minimum 20
# At 1.1 GHz every row keeps the one floor, less than a metal-only change of the size of release 2.2 takes.
set stage_floor_fast_period 909
set stage_floor_fast 20
set stage_slack_release_2_2 {
  "risk: recency stack and its restore" 30.3
  "risk: tables into the adder tree" 52.1
  "risk: bank select in the RAM read cycle" 304.7
  "cycle 0: lookup input registers" 309.1
  "cycle 1: hash, recency stack, RAM inputs, indices" 113.1
  "cycle 2: RAM read, column and bank select, snapshot write" 130.3
  "cycle 3: transfer function, first adder levels" 62.6
  "cycle 4: rest of the adder tree" 52.1
  "cycle 5: threshold, prediction registers, history push" 48.2
  "prediction outputs" 171.7
  "squash of lookups in flight (live bits)" 31.5
  "snapshot read from res_tag" 28.1
  "repair cycle R: resolve pins to the record read" 30.3
  "repair cycle R: resolve pins to the snapshot read address" 27.9
  "repair cycle R+1: record read to history, stack and counters" 48.2
  "repair cycle R+1: snapshot read data to the recency stack" 564.4
  "trainer: record and history window read" 43.6
  "register port, cfg_clk to clk" 218.9
  "register port, clk to cfg_clk" 799.3
  "scan chains (scan inputs)" 276.1
  "CONTROL.PREDICT_DISABLE to prediction and history" 304.1
  "other paths" 27.9
}
