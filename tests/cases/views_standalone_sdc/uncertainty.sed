s/^set_clock_uncertainty -setup 30.0000 clk$/set_clock_uncertainty -setup 31.5000 clk/
