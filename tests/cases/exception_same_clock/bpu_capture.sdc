# deliberate test input: the capture constraints with one false path inside clk, which the exception report must refuse
source constraints/bpu_capture.sdc

# a false path between registers of clk, with no proof
set_false_path -from [get_pins {u_lookup.pc_1[18]$_DFF_P_/CLK}]
