# The status word's beat_dropped bit (sticky bit 6, its mask bit and its response bit) and the revision field
# (response bit 28), on the spares of the stream, status, fabric and drain islands. The patch netlist and the
# nets named here are in the run record of the change.

# SET TERM
# A beat taken with no pass open: stage_valid[0] and neither stage_accumulate[0] nor stage_last[0]. The two QN nets
# are those of the first stage's flags; net18618 is the complement of stage_valid[0] beside the fabric decoder.
rewire spare_stream2_nand20 A u_prob_pipe._0522_
rewire spare_stream2_nand20 B u_prob_pipe._0531_
rewire spare_stream2_nand20 Y metal_accumulate_or_last
rewire spare_stream2_nor20 A net18618
rewire spare_stream2_nor20 B metal_accumulate_or_last
rewire spare_stream2_nor20 Y metal_beat_dropped

# STICKY BIT 6
# The clear term is u_status._006_, low in the cycle of a STATUS_CLEAR, which bits 0 to 5 share; net19213 is the
# top's core reset. Setting wins over clearing, and reset over both.
set sticky_flop spare_status2_flop0
set mask_flop spare_status1_flop0
set sticky_n [pin_net $sticky_flop QN]
set mask_n [pin_net $mask_flop QN]
rewire spare_status2_nor20 A $mask_n
rewire spare_status2_nor20 B u_status._006_
rewire spare_status2_nor20 Y metal_clear
rewire spare_status2_nor21 A $sticky_n
rewire spare_status2_nor21 B metal_clear
rewire spare_status2_nor21 Y metal_kept
rewire spare_status2_aoi22 A1 net19213
rewire spare_status2_aoi22 A2 metal_beat_dropped
rewire spare_status2_aoi22 B1 net19213
rewire spare_status2_aoi22 B2 metal_kept
rewire spare_status2_aoi22 Y metal_sticky_next_n
rewire spare_status2_inv0 A metal_sticky_next_n
rewire spare_status2_inv0 Y metal_sticky_next
rewire $sticky_flop D metal_sticky_next

# MASK BIT 6
# Header bit 38 is taken from its buffered trunk to the query memories where it passes the drain islands, beside
# the table memory; net19687 and net8313 are the decode strobe and its complement, as for mask bits 0 to 5.
rewire spare_drain2_inv1 A net5243
rewire spare_drain2_inv1 Y metal_header_38_n
rewire spare_status1_oai22 A1 net8313
rewire spare_status1_oai22 A2 metal_header_38_n
rewire spare_status1_oai22 B1 net19687
rewire spare_status1_oai22 B2 $mask_n
rewire spare_status1_oai22 Y metal_mask_next
rewire $mask_flop D metal_mask_next

# RESPONSE BITS 6 AND 28
# Each response register keeps its released input gate, for the bank data, and the status select (the complement
# is net7996, shared with bits 0 to 5) adds the sticky bit or the revision's constant 1.
rewire spare_fabric1_inv1 A u_fabric._0264_
rewire spare_fabric1_inv1 Y metal_bank_data_6_n
rewire spare_fabric1_oai22 A1 net7996
rewire spare_fabric1_oai22 A2 $sticky_n
rewire spare_fabric1_oai22 B1 metal_bank_data_6_n
rewire spare_fabric1_oai22 B2 [pin_net spare_fabric1_tielo L]
rewire spare_fabric1_oai22 Y metal_response_6
rewire {u_fabric.fab_out_data\[6\]$_SDFF_PP0_} D metal_response_6

rewire spare_fabric2_inv0 A u_fabric._0287_
rewire spare_fabric2_inv0 Y metal_bank_data_28_n
rewire spare_fabric2_nand20 A net7996
rewire spare_fabric2_nand20 B metal_bank_data_28_n
rewire spare_fabric2_nand20 Y metal_response_28
rewire {u_fabric.fab_out_data\[28\]$_SDFF_PP0_} D metal_response_28
