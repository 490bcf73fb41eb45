set top $::env(DESIGN_TOP)
set out $::env(SYNTH_DIR)

set_thread_count $::env(THREADS)

# libraries
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(DONT_USE_CELLS)

# register and netlist rules
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_cells
# modules stay apart only for the cell count; logic is optimised across them
set_keep_hierarchy -all -across
set_tie_cells -low {TIELOx1_ASAP7_75t_R L} -high {TIEHIx1_ASAP7_75t_R H}

# design
read_rtl -top $top {*}$::env(RTL_FILES)
link_design $top
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SYNTH_SDC)

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

# results
write_netlist -flat -paths $out/synth.v
report_cell_usage > $out/cell_usage.rpt
report_design_area > $out/area.rpt
report_checks -path_count 20 > $out/checks.rpt
report_wns > $out/wns.rpt
write_cell_counts -netlist $out/synth.v -top $top $out/cell_counts.rpt
