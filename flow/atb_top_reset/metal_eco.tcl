# The reset repair on release 1.4's top: the top's reset held for three cycles and the ports enable formed from
# every stage of the reset path, on the reset island's spares, and the fabric's memory writes gated by the top's
# reset, on a fabric island's spares. The patch netlist and the nets named here are in the run record of the
# change.

# RESET PATH
# The flops' QN nets are the complements of the core reset, the tiles' stage and the tiles' reset. The core
# flop's D is the pin after its input and hold buffers, and the ports flop's D the released AND of the pin and
# the tiles' reset.
set core_flop {u_reset_ctrl.core_rst_n$_DFF_P_}
set ports_flop {u_reset_ctrl.ports_enable$_SDFF_PP0_}
set core_n [pin_net $core_flop QN]
set stage_n [pin_net {u_reset_ctrl.tile_stage_rst_n$_DFF_P_} QN]
set tile_n [pin_net {u_reset_ctrl.tile_rst_n$_DFF_P_} QN]
set reset_pin [pin_net $core_flop D]
set reset_pin_and_tile [pin_net $ports_flop D]

# CORE RESET HOLD
# The core reset rises only once both tile stages are low: rst_n & (core | ~stage & ~tile).
rewire spare_reset_nand20 A $stage_n
rewire spare_reset_nand20 B $tile_n
rewire spare_reset_nand20 Y metal_stage_or_tile
rewire spare_reset_inv0 A $reset_pin
rewire spare_reset_inv0 Y metal_reset_pin_n
rewire spare_reset_aoi22 A1 $core_n
rewire spare_reset_aoi22 A2 metal_stage_or_tile
rewire spare_reset_aoi22 B1 metal_reset_pin_n
rewire spare_reset_aoi22 B2 metal_reset_pin_n
rewire spare_reset_aoi22 Y metal_core_next
rewire $core_flop D metal_core_next

# PORTS ENABLE
rewire spare_reset_nor20 A $core_n
rewire spare_reset_nor20 B $stage_n
rewire spare_reset_nor20 Y metal_core_and_stage
rewire spare_reset_nand21 A $reset_pin_and_tile
rewire spare_reset_nand21 B metal_core_and_stage
rewire spare_reset_nand21 Y metal_ports_next_n
rewire spare_reset_inv1 A metal_ports_next_n
rewire spare_reset_inv1 Y metal_ports_next
rewire $ports_flop D metal_ports_next

# MEMORY WRITES
# net1554 is a branch of the core reset's complement beside the fabric decoder, 160 ps ahead of the true branches
# there. _2840_ is low for a query row data beat and feeds only the four query memories' write decodes.
# u_sram_stat._001_ is the stat memory's write, low active, ahead of its buffers. The table memory's write is gated
# where its last buffer meets the memory, on a drain island, since its net from the fabric also feeds the table word
# counter and rises to M6; net4335 is a branch of the core reset there.
set core_n_fabric [pin_net rebuffer1566 Y]
set tie_high [pin_net spare_fabric1_tiehi H]

rewire spare_fabric1_nor20 A _2840_
rewire spare_fabric1_nor20 B $core_n_fabric
rewire spare_fabric1_nor20 Y metal_query_write
rewire spare_fabric1_inv0 A metal_query_write
rewire spare_fabric1_inv0 Y metal_query_write_n
rewire u_sram_query_0._012_ C metal_query_write_n
rewire u_sram_query_1._012_ C metal_query_write_n
rewire u_sram_query_2._012_ C metal_query_write_n
rewire u_sram_query_3._012_ A metal_query_write_n

rewire spare_fabric1_nor21 A u_sram_stat._001_
rewire spare_fabric1_nor21 B $core_n_fabric
rewire spare_fabric1_nor21 Y metal_stat_write
rewire spare_fabric1_nand20 A metal_stat_write
rewire spare_fabric1_nand20 B $tie_high
rewire spare_fabric1_nand20 Y metal_stat_write_n
rewire rebuffer8362 A metal_stat_write_n

set table_write [pin_net rebuffer8850 Y]
rewire spare_drain3_nand20 A $table_write
rewire spare_drain3_nand20 B [pin_net rebuffer4347 Y]
rewire spare_drain3_nand20 Y metal_table_write_n
rewire spare_drain3_inv0 A metal_table_write_n
rewire spare_drain3_inv0 Y metal_table_write
rewire u_sram_table.u_macro we_in metal_table_write
rewire u_sram_table._156_ A metal_table_write
