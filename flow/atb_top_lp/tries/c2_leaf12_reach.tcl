# Trial: column 2 east of query SRAM 2, leaf clusters of 12 registers, SRAM taps within 150 um.
set register_regions {{g_column[2].*} {290.5 48.0 300.0 140.0}}
set root_sizes {}
set clock_tree_options {-sink_clustering_size 12}
set sram_tap_reach 150
