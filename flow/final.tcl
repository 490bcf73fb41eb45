set start_db $::env(BUILD_DIR)/5_5_eco.odb
source flow/setup.tcl

# extracted timing
# The constraints are read after extraction, as sign-off reads them, so that the port delays count from
# the register nearest the mean clock arrival of the extracted tree.
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
set ::clock_tree_built 1
read_constraints constraints/bpu_func.sdc
write_spef $build_dir/6_final.spef
report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $build_dir/reports/6_final_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -format full_clock_expanded -digits 1 > $build_dir/reports/6_final_hold.rpt
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/6_final_electrical.rpt
report_design_area

write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v
write_sdc $build_dir/6_final.sdc
