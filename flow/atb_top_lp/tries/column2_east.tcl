# Trial: the registers of column 2 in the spine east of query SRAM 2, where release 1.0 placed them.
set register_regions {{g_column[2].*} {290.5 48.0 300.0 140.0}}
