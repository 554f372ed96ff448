# Trial: column 2 east of query SRAM 2, with the root buffer as the tree builder leaves it.
set register_regions {{g_column[2].*} {290.5 48.0 300.0 140.0}}
set root_sizes {}
