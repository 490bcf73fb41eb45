# clk domain
create_clock -name clk -period 10000 [get_ports clk]

# cfg_clk domain
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]

# uncertainty
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# propagated behind the tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# capture mode bypasses the reset synchronizers and leaves scan_en switching between shift and capture
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# lookup and resolve
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 500 [get_ports {lkp_*}]
set_input_delay {*}$outside -min 0 [get_ports {lkp_*}]
set_input_delay {*}$outside -max 680 [get_ports {res_*}]
set_input_delay {*}$outside -min 0 [get_ports {res_*}]

# prediction
set_output_delay {*}$outside -max 620 [get_ports {prd_*}]
set_output_delay {*}$outside -min 0 [get_ports {prd_*}]

# scan chains on clk
set chain_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set chain_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$outside -max 2500 $chain_inputs
set_input_delay {*}$outside -min 0 $chain_inputs
set_output_delay {*}$outside -max 2500 $chain_outputs
set_output_delay {*}$outside -min 0 $chain_outputs

# scan enable on clk
set_input_delay {*}$outside -max 2500 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]

# register port
set outside [at_mean_arrival cfg_clk]
set cfg_inputs [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata*}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata*}]
set_input_delay {*}$outside -max 4000 $cfg_inputs
set_input_delay {*}$outside -min 0 $cfg_inputs
set_output_delay {*}$outside -max 4000 $cfg_outputs
set_output_delay {*}$outside -min 0 $cfg_outputs

# scan chain on cfg_clk
set_input_delay {*}$outside -max 2500 [get_ports {scan_in[8]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$outside -max 2500 [get_ports {scan_out[8]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[8]}]

# scan enable on cfg_clk
set_input_delay {*}$outside -max 2500 -add_delay [get_ports scan_en]
set_input_delay {*}$outside -min 0 -add_delay [get_ports scan_en]

# resets
# the tester holds rst_n steady through shift and capture, and test_mode takes it around the synchronizer, so one test period bounds it
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]
# no hold relation exists for a reset that is held through the capture cycle
set_false_path -hold -from [get_ports rst_n]
# the tester holds cfg_rst_n steady through shift and capture, and test_mode takes it around the synchronizer, so one test period bounds it
set_max_delay 10000 -ignore_clock_latency -from [get_ports cfg_rst_n]
# no hold relation exists for a reset that is held through the capture cycle
set_false_path -hold -from [get_ports cfg_rst_n]

# register-port crossing
# the clocks stay asynchronous in capture and a capture cycle pulses one of them, so each domain is timed on its own and one test period bounds the crossing
set_max_delay 10000 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
# the clocks are asynchronous, so the crossing has no hold relation
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
# the clocks stay asynchronous in capture and a capture cycle pulses one of them, so each domain is timed on its own and one test period bounds the crossing
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
# the clocks are asynchronous, so the crossing has no hold relation
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the memories have only a typical view
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
# the memories have only a typical view
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
