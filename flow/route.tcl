source flow/lib.tcl
source flow/$level/setup.tcl

read_tree_stage grt

# DETAILED ROUTE
detailed_route -output_drc $out/route_drc.rpt

# FILL
filler_placement $fillers
global_connect
check_placement

write_stage route

# PARASITICS
# The database is written first, because extraction drops the router's patches. The kit has one set of rules,
# which serves both corners.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/route.spef
