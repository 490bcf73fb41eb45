# The input port counts from the register nearest the mean clock arrival, as the block's own constraints do.
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
source /opt/signoff/sdc.tcl
set_input_delay {*}[at_mean_arrival clk] 100 [get_ports data_in]
