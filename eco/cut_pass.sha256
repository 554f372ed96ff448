43a8f0714120ca789683b19463a8e94f1bcd07a257035fc8ad8bdeb97a271ad1  rtl/atb_bf16_mul.sv
57683a2916abf7abaf7f1c6084ef81bcf6404b7af88d6aaf44ae116ae266207f  rtl/atb_clock_gate.sv
e1db390bdc625d8313d5bffdd35e034286d71e9100d16d56278c81b05fa490ba  rtl/atb_column.sv
f28baa487a34d03b09dab829401cbfd846d638f96366cd58b58ffaebf59f0b99  rtl/atb_drain_convert.sv
6e163e455fc6d6c08b5bd9e9b942c94f75d219c25880058f87ace705bce2d656  rtl/atb_drain_ctrl.sv
da9608303ead4ad60abef4ae0fb04a880d7cb406206fad959ca9d1951b825ce7  rtl/atb_ds_unit.sv
d9af27276a647303578d76933feaffdf0619d32a16dbcd4d06c4bdbec75c903c  rtl/atb_exp_bf16.sv
4cab667eedae353bef7eff70ed18320dc4c94932eb8fa1c4382ae871db08a3c9  rtl/atb_fabric.sv
566a6c6f2453b1be799c410bdb4898ab8a3b8b6bdf389ea9cd8c072ce2312528  rtl/atb_fp32_add.sv
01e1df9b7347cff4fa50b6645ac4fc82f784ef6aba2d75d204377521c3c6395a  rtl/atb_fp32_bf16_mul.sv
88d759df89d3654bca85b28aebfc75bd971c3614190c4a2f5d232a13bf5307f4  rtl/atb_lane.sv
e54e266ec52013dc0dccf7687d3e33e458bbfe817609e5a49fda5756f20869c6  rtl/atb_pkg.sv
2269f87fbe9ebc090eadf5d1c2e2308bf996d8041eb5d7c625eb0657f9ab8b30  rtl/atb_prob_pipe.sv
4ab82375e1dc13a34fec2d52d79d991f6f620cfa4bb4498028eff7aa3daaea48  rtl/atb_psum_add_unit.sv
c78dae7a1db72e583f85b667996c1b8932a41d048fd4439f18ddab5813485afe  rtl/atb_reset_ctrl.sv
ce824de4806dc94acebe915f663d4efb64a131b27926cdf5aa21eb5e4419db75  rtl/atb_rotate_unit.sv
7a283c4c8171b4ddb942a8a1769d25c66ed4b351ffc5bc2e89d54bdaf7c63842  rtl/atb_sram_psum.sv
2930cf3ecbed96a71b60256aa3cc364c956e5edbf7fc5eed702dce2bd63414f7  rtl/atb_sram_query.sv
a251f5e0d4b63c1af66833a8b61b6758732e37174922bfe270b0e16a42a1ce37  rtl/atb_sram_stat.sv
5263d01100434cb34d628322ef6f1a8842a09b68d481dc7c652c9458c9c98950  rtl/atb_sram_table.sv
00d32a9f406e967292b8347573f98575dd5de6c580a532cec9ca1f83b76dde06  rtl/atb_status.sv
a40495efb8e46a2208180edd4074ec1d27e02747de375733a47db881961b99ba  rtl/atb_stream_ctrl.sv
d321d0925969a2fe94fa4c02e3dcaae7b7dfb3597b95e3ce9dd615a1b18626c3  rtl/atb_tile.sv
910677055d1de10cb00511903f5f5694a9041dcdd140eb9f128db77b995064a3  rtl/atb_top.sv
321a990572c46983e8983e2a9962493d9b901bd44b52de08fd0bf7254ae25be6  tb/atb_fp32_add_sum_checks.sv
77e8e1d95f943a0b4d366b2f54ecb214eab0dc3bf5e82adea24dd945ea7629fa  tb/atb_lane_checks.sv
5ea42226afba825ad948015b66515e305dd936e649e7030e42f6a8b998061457  tb/atb_model_pkg.sv
3b8817af08dbe7188751ac1879ca121c1f9988a385f2008728801e60457348da  tb/atb_model_test.sv
5bb275eb7aa641d40450e227a66736757f7f7bb28514c0ae6accb26d099d94b2  tb/atb_port_trace.sv
83c54a34f3cb3a2eb8a41bdbb22ce5f4d84488d9bb8f4b18fa384be725971c09  tb/atb_tb.sv
07349c430790cf0baf6c9d56a19123317f9177b41f358eed45a4e52edaf46737  tb/atb_tb_pkg.sv
48e6395547b144947c6323b8bb12f43cf99f8ae57f13389fc56ac7c906fa26a9  tb/atb_tb_tests.sv
6f5da13ab10ad38644e2ab4ce6866e6715df4167f749498fcc7da8d7382e7e4d  tb/cells/ICGx1_ASAP7_75t_L.v
24481d63dcfc04835425210700c2ce5c304b702bf27e4b0ee4f006a06870f7ca  tb/refusal_tb.sv
8529f866c4389c4f4d55ac5b469111d5bea307d0bd5428554be4f3f2732f6bf8  tb/reset_x_tb.sv
8a6326710b66de76da24690610358ede24cb3ea2ecfd19820878134a47aa9d43  tb/scan_shift_tb.sv
