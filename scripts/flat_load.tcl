# The whole block, flat, at one corner: the top's and the tile's routed netlists, each tile copy with the tile's
# parasitics. The folders come from TOP_BUILD and TILE_BUILD, the functional period from PERIOD_PS (read by
# the constraints). Sourced by flat_timing.tcl and timing_classes.tcl.
source flow/lib.tcl

set corner_name [string tolower $corner]
set checks [expr {[info exists ::env(CHECKS)] ? $::env(CHECKS) : "build/checks"}]
set top_build [expr {[info exists ::env(TOP_BUILD)] ? $::env(TOP_BUILD) : "build/atb_top"}]
set tile_build [expr {[info exists ::env(TILE_BUILD)] ? $::env(TILE_BUILD) : "build/atb_tile"}]
set top_netlist $top_build/route.v
set top_parasitics $top_build/route.spef
set tile_netlist $tile_build/route.v
set tile_parasitics $tile_build/route.spef
set tiles {u_tile_0 u_tile_1 u_tile_2 u_tile_3 u_tile_4 u_tile_5 u_tile_6 u_tile_7}

proc read_flat_netlists {} {
  foreach lib [concat [cell_libs LVT $::corner] [cell_libs SLVT $::corner]] {
    read_liberty $lib
  }
  foreach macro {fakeram7_256x256 fakeram_256x64 fakeram7_256x32} {
    read_liberty $::platform/lib/NLDM/$macro.lib
  }
  read_verilog $::tile_netlist
  read_verilog $::top_netlist
}

proc read_parasitics {} {
  read_spef $::top_parasitics
  foreach tile $::tiles {
    read_spef -path $tile $::tile_parasitics
  }
}

# One mode's constraints on the linked block, with the tree's propagated clocks
proc constrain_flat {mode} {
  read_parasitics
  set ::clock_tree_built 1
  set ::SIGNOFF_MODE $mode
  set ::SIGNOFF_CORNER $::corner
  # At global level, where the constraints look for SIGNOFF_MODE and PERIOD_PS
  uplevel #0 {read_sdc constraints/atb_top.sdc}
  set_propagated_clock [all_clocks]
  # The loads that the constraints set reach the timer only once the parasitics are read again.
  read_parasitics
}
