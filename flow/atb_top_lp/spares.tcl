# START
# Release 1.5's routed top before its spares, and its extracted parasitics, over the spare tile's views
set spare_start $::env(LP_BASE_DIR)/route.odb
set spare_start_parasitics $::env(LP_BASE_DIR)/route.spef

# PLAN
# Units served, as {name {register patterns} islands}. The control that has changed or is likely to change (the
# stream interface and its refusal, the status word, the fabric decoder and the drain sequencer) has four islands
# each, for a change of 40 gates and 8 flops. Every other unit has at least one, and the probability pipeline,
# rotation and bank adder more, for about 1.3% of the top's cell area in all.
set spare_units {
  {stream   {u_stream_ctrl.*} 4}
  {status   {u_status.*} 4}
  {fabric   {u_fabric.*} 4}
  {drain    {u_drain_ctrl.* !u_drain_ctrl.u_rotate.* !u_drain_ctrl.u_psum_add.*} 4}
  {prob     {u_prob_pipe.*} 7}
  {column0  {g_column[0].*} 1}
  {column1  {g_column[1].*} 1}
  {column2  {g_column[2].*} 1}
  {column3  {g_column[3].*} 1}
  {rotate   {u_drain_ctrl.u_rotate.*} 3}
  {bankadd  {u_drain_ctrl.u_psum_add.*} 3}
  {reset    {u_reset_ctrl.*} 1}
}
# An island stands within this distance, in um along x and y, of the centroid of the registers that it serves.
set spare_reach 25.0
# The top's chains hold about 257 flops: each may take five islands' flops, and none passes 300.
set spare_chain_growth 10
set spare_chain_limit 300
# Free sites are mapped in squares of this side, in um.
set spare_region 40.0

# Islands keep out of the rows of the ready output's path from the stream inputs, and the rows next to them,
# across the path's width and 2 um beyond: a detour there would be seen only by the flat timing of te_req_ready.
proc spare_keepouts {} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set cells {}
  foreach path [find_timing_paths -to [get_ports te_req_ready] -path_delay max -group_path_count 50 \
      -endpoint_path_count 50] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set inst [get_cells -quiet -of_objects $pin]
      if {![llength $inst]} continue
      set inst [sta::sta_to_db_inst $inst]
      if {$inst ne "NULL"} {
        dict set cells [$inst getName] 1
      }
    }
  }
  if {![dict size $cells]} {
    error "no path reaches te_req_ready"
  }
  set rows {}
  set xs {}
  foreach name [dict keys $cells] {
    set box [[$block findInst $name] getBBox]
    lappend xs [$box xMin] [$box xMax]
    foreach offset {-1 0 1} {
      dict set rows [expr {[$box yMin] + $offset * $row_height}] 1
    }
  }
  set x0 [expr {[tcl::mathfunc::min {*}$xs] - 2 * $micron}]
  set x1 [expr {[tcl::mathfunc::max {*}$xs] + 2 * $micron}]
  return [lmap y [lsort -integer [dict keys $rows]] {list $x0 $y $x1 [expr {$y + $row_height}]}]
}
