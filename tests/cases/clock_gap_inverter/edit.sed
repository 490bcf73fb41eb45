# the fourth buffer of the clock chain turned into an inverter
s/^  BUFx2_ASAP7_75t_R chain_4 /  INVx2_ASAP7_75t_R chain_4 /
