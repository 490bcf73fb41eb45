# One corner a session: with both loaded, a model takes the slow clock-to-output into the fast view.
set corners [list $::env(VIEW_CORNER)]
set start_db $::env(BUILD_DIR)/6_final.odb
source flow/setup.tcl
file mkdir $build_dir/views

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
set ::clock_tree_built 1
read_constraints constraints/bpu_func.sdc

# The model holds the block's own delays, so the inputs get no outside driver.
set_drive 0 [all_inputs]
write_timing_model -corner $::env(VIEW_CORNER) -library_name bpu_$::env(VIEW_CORNER) $build_dir/views/bpu_$::env(VIEW_CORNER).lib

if {$::env(VIEW_CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/views/bpu.lef
  write_verilog $build_dir/views/bpu.v
  write_spef $build_dir/views/bpu.spef
  file copy -force constraints/bpu_func.sdc constraints/bpu_shift.sdc $build_dir/views
}
