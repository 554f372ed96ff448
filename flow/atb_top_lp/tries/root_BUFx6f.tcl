# Trial: the tree builder's root buffer as a BUFx6f once the tree stands.
set root_sizes {clkbuf_0_clk BUFx6f_ASAP7_75t_L}
