# the parasitics of one clock net between two buffers of the chain left out
/^\*D_NET clk_3 /,/^\*END/d
