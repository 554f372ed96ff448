# LIBRARIES
set cell_libs [concat [cell_libs LVT $corner] [cell_libs SLVT $corner]]
set macro_lefs {}
set macro_libs {}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDFL*}

# FLOORPLAN
set utilization 0.58
set growth 1.12                                 ;# repair, hold and clock buffers and sizing after synthesis
set core_margin 0.54
set signal_layers M2-M5
set pin_layer M5
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# SCAN
set flops_per_chain 280

# PLACEMENT
set place_density 0.70

# TIMING
# Repair aims past the clock so that the accumulate loop keeps its margin once the tile is timed flat.
set setup_margin 60
set loop_registers {
  significand *.u_lane.accumulator_q*
  exponent    *.u_lane.exponent_q*
  flags       *.u_lane.accumulator_special_q*
}

# CLOCK TREE
set timing_corners {SS FF}
set clock_layer M5
set clock_buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root BUFx12f_ASAP7_75t_L
set clock_skew 20
# Hold inside the tile reads a few ps worse once the top is timed flat, so the tile keeps that in hand.
set hold_margin 16

# ROUTING
set route_adjustments {}
set fillers {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
