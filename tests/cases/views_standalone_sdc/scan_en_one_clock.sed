/^set_input_delay .* -clock \[get_clocks {cfg_clk}\] .*\[get_ports {scan_en}\]$/d
