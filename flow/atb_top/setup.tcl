# LIBRARIES
# The tile's views come from its build folder: the released tile's, or the one that TILE_BUILD names.
set tile_build [expr {[info exists ::env(TILE_BUILD)] ? $::env(TILE_BUILD) : "build/atb_tile"}]
set cell_libs [concat [cell_libs LVT $corner] [cell_libs SLVT $corner]]
set macro_lefs [list $platform/lef/fakeram7_256x256.lef $platform/lef/fakeram_256x64.lef \
  $platform/lef/fakeram7_256x32.lef $tile_build/atb_tile.lef]
set macro_libs [list $tile_build/atb_tile_[string tolower $corner].lib $platform/lib/NLDM/fakeram7_256x256.lib \
  $platform/lib/NLDM/fakeram_256x64.lib $platform/lib/NLDM/fakeram7_256x32.lib]
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDFL*}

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
set place_density 0.60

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
set clock_skew 30
set sram_buffer BUFx8_ASAP7_75t_L
set sram_lead 72                                ;# ps at FF at the tree, aimed at
set sram_lead_floor 66                          ;# and taken at least, for 60 once routed
set sram_tap_reach 100                          ;# um from the SRAM clock pin
set hold_margin 5

# ROUTING
# Global routing already takes the reserved M7 tracks off through their blockages, so M7 gets no adjustment.
set route_adjustments {}
set fillers {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# THE 900 MHZ GRADE
# Its layout runs with PERIOD_PS at the grade's period, and takes these settings on top of the released top's.
if {[info exists ::env(PERIOD_PS)] && $::env(PERIOD_PS) != 1250} {
  # Each tile chain starts and ends at a register of the top beside its scan port. In the functional mode the
  # scan ports keep 680 ps outside, which leaves no time to cross the die to a tile's chain in the same cycle.
  set scan_port_stages 1
  # What the built tree costs the ready output and the fabric's beat gate, taken up front until it stands
  set pre_tree_sdc constraints/atb_top_pre_tree.sdc
}
