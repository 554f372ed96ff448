# Release 1.5's grt stage: the flow's, with hold repair that may use the kit's hold buffers, and the scan
# enable's tree made of buffers alone.
source flow/lib.tcl
source flow/$level/setup.tcl

read_tree_stage cts

# GLOBAL ROUTE
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $out/grt_congestion.rpt -verbose
estimate_parasitics -global_routing

# TIMING REPAIR
global_route -start_incremental
in_shift_mode {repair_design {*}$repair_design_options}
repair_timing -setup -setup_margin $setup_margin
in_shift_mode {repair_hold $hold_margin}
scan_enable_buffers_only
detailed_placement
check_placement
global_route -end_incremental

# The regions of the settings have served placement; the spare stage places into them too.
foreach region [[ord::get_db_block] getRegions] {
  odb::dbRegion_destroy $region
}

write_stage grt
