/^set_max_delay [0-9.]* -ignore_clock_latency -from \[get_clocks {[^}]*}\] -to \[get_ports {[^}]*}\]$/d
