# Trial: the tree builder's root buffer as a BUFx4f once the tree stands.
set root_sizes {clkbuf_0_clk BUFx4f_ASAP7_75t_L}
