build_clock_tree $clock_skew -root_buf $clock_root -buf_list $clock_buffers
repair_clock_nets
detailed_placement
