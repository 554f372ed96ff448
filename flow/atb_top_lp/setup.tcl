# Release 1.5: release 1.4's function implemented anew for lower power and fewer cells, on release 1.0's die,
# tile places, SRAM places and pins. Its stages run with this folder in the place of flow/atb_top, and with its
# own stage scripts (stages/) in the place of the flow's, so that no file of an earlier release changes.

# LIBRARIES
# The tile's views come from its build folder: the released tile's, or the one that TILE_BUILD names.
set tile_build [expr {[info exists ::env(TILE_BUILD)] ? $::env(TILE_BUILD) : "build/atb_tile"}]
set cell_libs [concat [cell_libs LVT $corner] [cell_libs SLVT $corner]]
set macro_lefs [list $platform/lef/fakeram7_256x256.lef $platform/lef/fakeram_256x64.lef \
  $platform/lef/fakeram7_256x32.lef $tile_build/atb_tile.lef]
set macro_libs [list $tile_build/atb_tile_[string tolower $corner].lib $platform/lib/NLDM/fakeram7_256x256.lib \
  $platform/lib/NLDM/fakeram_256x64.lib $platform/lib/NLDM/fakeram7_256x32.lib]
# The clock inverters stay in the clock tree: the spare stage traces chains through buffers and inverters alone.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDFL* CKINVDC*}

# FLOORPLAN
set channel 10.0                                ;# between tiles of a row
set spine_gap 4.0                               ;# between a tile row and the query SRAMs
set edge_margin 1.08
set macro_halo 1.08
set sram_grid_halo 0.5                           ;# core grid cleared around each SRAM
set m7_strap_pitch 2.688                        ;# 42 tracks, a multiple of the reservation's three
set signal_layers M2-M7
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# SCAN
set flops_per_chain 280
set scan_column_width 5.0                       ;# um, chains walk the spine in columns

# PLACEMENT
set place_density 0.50

# TIMING
set setup_margin 0

# PARASITICS
# The platform gives the supply layers M8 and M9 no resistance, which stops any analysis of the grid.
set upper_layer_rc {M8 8.4e-3 1.47e-1 M9 8.9e-3 1.47e-1}

# CLOCK TREE
set timing_corners {SS FF}
set clock_layer M5
set clock_buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root BUFx12f_ASAP7_75t_L
set trunk_buffer BUFx16f_ASAP7_75t_L
set root_sizes {clkbuf_0_clk BUFx6f_ASAP7_75t_L} ;# root buffers and their sizes once the tree stands
set clock_skew 30
set sram_buffer BUFx8_ASAP7_75t_L
set sram_lead 72                                ;# ps at FF at the tree, aimed at
set sram_lead_floor 66                          ;# and taken at least, for 60 once routed
set sram_tap_reach 100                          ;# um from the SRAM clock pin
set hold_margin 5
set clock_tree_options {}                        ;# more options of the tree builder

# ROUTING
# Global routing already takes the reserved M7 tracks off through their blockages, so M7 gets no adjustment.
set route_adjustments {}
set fillers {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# RELEASE 1.5 SETTINGS
# Of the top's own 11.4 mW in release 1.4, 3.1 mW are repeaters on the stream and fabric inputs, whose bits the
# workload moves about twice a cycle: hold buffers (BUFx2, about 9.5 ps each at FF), port buffers and slew
# repair (run breakdown-1).

# Input ports that get no buffer at the port where they meet registers alone: the outside drives them as a
# BUFx2 does, and the sign-off command asks a buffer only where a port meets logic.
set unbuffered_inputs {te_* fab_in_*}

# Hold repair may use the kit's hold buffers, which every other step leaves alone (dont_use): one HB4xp67 delays
# as much as several BUFx2 and switches less.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
# A hold buffer that drives a long wire can pass the slew limit once routed (run lp-1), so the nets are repaired
# for slew again after it, with a margin for routing.
proc repair_hold {margin} {
  unset_dont_use $::hold_cells
  repair_timing -hold -hold_margin $margin
  set_dont_use $::dont_use
  repair_design -slew_margin $::hold_slew_margin
}
set hold_slew_margin 20                         ;# percent of the slew limit

# Nets that cross the spine or a tile row keep to the upper layers, whose wire has a third of M2's resistance:
# the fabric's write data from its beat register to the six SRAMs (310 um), and the fabric inputs from their pins
# on M7. The place-and-route tool's hooks give this its effect; without them the nets take any layer.
# Each entry names the nets by the pins or ports on them.
set upper_layer_nets {
  pins  {u_sram_query_*.u_macro/wd_in* u_sram_stat.u_macro/wd_in* u_sram_table.u_macro/wd_in*}  M5-M7
  ports {fab_in_*}                                                                                M6-M7
}
if {![llength [info procs keep_nets_on_layers]]} {
  proc keep_nets_on_layers {nets layers} {}
}

# POWER ESTIMATE
# The flow's estimate reads the workload's activity at the ports: transitions a cycle and the share of time high,
# by port group, from release 1.4's sign-off run of the workload (run breakdown-1). Other nets take the
# propagated activity.
set workload_activity {
  te_req_score* 2.195 0.271  te_req_dprob* 2.177 0.281  te_req_row* 2.097 0.271  te_req_pair* 2.002 0.271
  te_req_valid 2.000 0.415  te_req_block_last 2.002 0.198  te_req_first 0.005 0.003  te_req_last 0.004 0.003
  te_req_bank 0.002 0.131  te_ds_data* 0.177 0.237  te_ds_valid 0.000 0.387
  fab_in_data* 2.115 0.373  fab_in_first 2.134 0.332  fab_in_last 2.134 0.333  fab_in_valid 2.001 0.780
  fab_in_ready 0.158 0.243  fab_out_ready 0.000 1.000
  rst_n 0.000 0.998  scan_en 0.000 0.000  scan_in* 0.000 0.000
}

# ELECTRICAL REPAIR
set repair_design_options {}

# CAPTURE BRANCHES (clock.tcl)
# The registers that capture these inputs, and the delay lines named, can stand on leaves of their own, the lead
# ahead of the registers' mean at FF. None do: the hold moved to the registers behind them, and the extra clock
# levels race in the sign-off command's simulation without cell delays (trial tries/capture20.tcl, run lp-1).
set early_capture_ports {}
set early_delay_lines {}
set early_lead 20.0
set early_cluster_side 20.0
set early_leaf_sinks 16                         ;# registers on one capture leaf at most
set capture_buffer BUFx4f_ASAP7_75t_L
set capture_stage_ps 15.0                       ;# a capture leaf's own delay at FF, aimed with
set capture_tap_reach 60.0

# NOISE
# The place-and-route tool buffers nets that run into or over the tiles and SRAMs for sharper edges against
# crosstalk, which no limit of the specification asks for and the sign-off command does not time: the fabric's
# write data took a BUFx2 every 20 to 30 um at slews of 17 to 43 ps (run lp-1). The hook turns that off; without
# one nothing changes.
if {![llength [info procs electrical_repair_for_limits_only]]} {
  proc electrical_repair_for_limits_only {} {}
}

# SCAN ENABLE
# The scan enable must reach every scan flop, clock gate, tile and spare through buffers alone, but electrical
# repair may build its tree of inverter pairs (74 INVx6 in run lp-1). Once the last repair has run, each inverter
# of the tree becomes the buffer of the same drive; every path from the port passes an even number of them, which
# is checked first, so no load changes polarity.
set enable_buffer {INVx1 BUFx2 INVx2 BUFx2 INVx3 BUFx3 INVx4 BUFx4 INVx5 BUFx5 INVx6 BUFx6f INVx8 BUFx8 INVx11 BUFx12
  INVx13 BUFx12f}
proc scan_enable_buffers_only {} {
  set block [ord::get_db_block]
  set inverters {}
  set front [list [list [$block findNet scan_en] 0]]
  set seen {}
  while {[llength $front]} {
    set front [lassign $front entry]
    lassign $entry net parity
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB)} $master]} {
        lappend front [list [[$inst findITerm Y] getNet] $parity]
      } elseif {[regexp {^INV} $master]} {
        lappend inverters $inst
        lappend front [list [[$inst findITerm Y] getNet] [expr {1 - $parity}]]
      } elseif {$parity} {
        error "scan enable reaches [$inst getName]/[[$iterm getMTerm] getName] inverted"
      }
    }
  }
  foreach inst $inverters {
    regexp {^(INVx\d+)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size vt
    if {![dict exists $::enable_buffer $size]} {
      error "no buffer for [$inst getName] ($size)"
    }
    replace_cell [get_cells [$inst getName]] [dict get $::enable_buffer $size]_ASAP7_75t_$vt
  }
  puts "scan enable: [llength $inverters] inverters made buffers"
}

# REGIONS
# Registers that must stand in a box, as {pattern {x0 y0 x1 y1}} in um: an inclusive region of the database, which
# placement keeps them in. None by default.
set register_regions {}

# TRIALS
# A trial's settings (tries/NAME.tcl, chosen by make's LP_TRY) are read last and build in a folder of their own.
if {[info exists ::env(LP_TRY_FILE)] && $::env(LP_TRY_FILE) ne ""} {
  source $::env(LP_TRY_FILE)
}
