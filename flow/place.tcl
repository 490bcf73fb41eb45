set start_db $::env(BUILD_DIR)/2_floorplan.odb
source flow/setup.tcl
set ::clock_tree_built 0
read_constraints constraints/bpu_func.sdc

# Layout times the shift paths too: scan_en stays free, so scan muxes and clock gates get hold repair.
unset_case_analysis [get_ports scan_en]

# resolve side and history regions
source flow/regions.tcl

# global placement
set_routing_layers -signal $signal_layers -clock $clock_layers
global_placement -timing_driven -density $place_density \
  -pad_left $place_pad_left -pad_right $place_pad_right
join_regions

# spare cells at fixed sites, ahead of the chains so that their flip-flops join them
source flow/spares.tcl

# scan chains by location
source flow/scan.tcl
stitch_scan_chains [dict create clk $scan_chains_clk cfg_clk $scan_chains_cfg_clk] $sync_first_stage $sync_next_stage $scan_band $scan_out_gate

# port buffers and electrical repair
estimate_parasitics -placement
buffer_ports
repair_design
repair_tie_fanout -separation 2 [lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout -separation 2 [lindex $tie_high 0]/[lindex $tie_high 1]

# legal placement and setup repair ahead of the tree
detailed_placement
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp
detailed_placement
optimize_mirroring
check_placement
remove_regions

# placed timing at the slow corner
estimate_parasitics -placement
# endpoints as sign-off constrains them
set_case_analysis 0 [get_ports scan_en]
check_constrained $asynchronous_inputs
unset_case_analysis [get_ports scan_en]
report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $build_dir/reports/3_place_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 > $build_dir/reports/3_place_hold.rpt
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_design_area
check_vt_share $slvt_share_limit
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/3_place_electrical.rpt

global_connect
check_power_grid -net VDD
check_power_grid -net VSS
write_db $build_dir/3_place.odb
write_def $build_dir/3_place.def
write_verilog $build_dir/3_place.v
