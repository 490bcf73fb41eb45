set start_netlist tests/cases/stray_256x128/bpu.v
source flow/setup.tcl
