set start_db $::env(BUILD_DIR)/4_cts.odb
source flow/setup.tcl
set ::clock_tree_built 1
read_constraints constraints/bpu_func.sdc
unset_case_analysis [get_ports scan_en]
set_routing_layers -signal $signal_layers -clock $clock_layers

# global route
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $build_dir/reports/5_1_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -max -digits 1

# repair on global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $build_dir/reports/5_1_grt_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -digits 1 > $build_dir/reports/5_1_grt_hold.rpt
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_design_area
write_db $build_dir/5_1_grt.odb
write_def $build_dir/5_1_grt.def

# detailed route
detailed_route -output_drc $build_dir/reports/5_2_route_drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer [lindex [split $signal_layers -] 1] \
  -droute_end_iter $route_iterations

# extracted timing
# Repair on the extracted wires is the ECO stage's.
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
read_constraints constraints/bpu_func.sdc
unset_case_analysis [get_ports scan_en]
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
global_connect
write_db $build_dir/5_2_route.odb
write_def $build_dir/5_2_route.def

# fill
filler_placement $fill_cells
global_connect
check_power_grid -net VDD
check_power_grid -net VSS
check_placement
write_db $build_dir/5_3_fill.odb
write_def $build_dir/5_3_fill.def
