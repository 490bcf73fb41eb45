# clk domain
# The speed grade sets the period: 1250 ps for 800 MHz, 1000 ps for 1 GHz, 909 ps for 1.1 GHz. The lookup, resolve,
# prediction and scan budgets keep their share of it, and the crossings and resets are bounded by one period.
set clk_period $::env(CLK_PERIOD_PS)
create_clock -name clk -period $clk_period [get_ports clk]

# cfg_clk domain
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]

# uncertainty
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# propagated behind the tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# functional mode holds scan shift and the test bypasses off
set_case_analysis 0 [get_ports scan_en]
# functional mode keeps the reset synchronizers in the reset path
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# lookup and resolve
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max [expr {$clk_period * 400 / 1000.0}] [get_ports {lkp_*}]
set_input_delay {*}$outside -min 0 [get_ports {lkp_*}]
set_input_delay {*}$outside -max [expr {$clk_period * 544 / 1000.0}] [get_ports {res_*}]
set_input_delay {*}$outside -min 0 [get_ports {res_*}]

# prediction
set_output_delay {*}$outside -max [expr {$clk_period * 496 / 1000.0}] [get_ports {prd_*}]
set_output_delay {*}$outside -min 0 [get_ports {prd_*}]

# scan chains on clk
set chain_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set chain_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$outside -max [expr {$clk_period * 400 / 1000.0}] $chain_inputs
set_input_delay {*}$outside -min 0 $chain_inputs
set_output_delay {*}$outside -max [expr {$clk_period * 400 / 1000.0}] $chain_outputs
set_output_delay {*}$outside -min 0 $chain_outputs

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

# resets
# rst_n is asynchronous and reaches only the clk reset synchronizer, whose two flops take both its edges, so only its delay is bounded
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
# rst_n is asynchronous to clk, so it has no hold relation
set_false_path -hold -from [get_ports rst_n]
# cfg_rst_n is asynchronous and reaches only the cfg_clk reset synchronizer, whose two flops take both its edges, so only its delay is bounded
set_max_delay $clk_period -ignore_clock_latency -from [get_ports cfg_rst_n]
# cfg_rst_n is asynchronous to cfg_clk, so it has no hold relation
set_false_path -hold -from [get_ports cfg_rst_n]

# register-port crossing
# request and acknowledge pass two-flop synchronizers, and the address, data and read data stay held while the request is up, so one clk period bounds their skew
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
# the clocks are asynchronous, so the crossing has no hold relation
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
# the acknowledge passes a two-flop synchronizer and the read data stays held until it is taken, so one clk period bounds their skew
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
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
