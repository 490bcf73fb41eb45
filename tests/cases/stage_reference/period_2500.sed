# deliberate test input: a sign-off report of clk at 2.5 ns, which is neither grade
s/"period_clk_ns": [0-9][0-9.eE+-]*/"period_clk_ns": 2.5/
