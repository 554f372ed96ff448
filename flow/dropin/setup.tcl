set platform $::env(PLATFORM_DIR)
set out build/dropin
set abstract build/atb_top/atb_top.lef

# LIBRARIES
proc read_dropin_lefs {} {
  read_lef $::platform/lef/asap7_tech_1x_201209.lef
  read_lef $::platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $::abstract
}

# PLACEMENT
# The block's origin is a multiple of 2.88 um across and 8.64 um up, the common grid of every routing layer's
# tracks and the rows, so that its pins and reserved tracks fall on the chip's own tracks.
set block_x 40.32
set block_y 43.2
set site_width 0.054
set row_height 0.27

# CHIP NETS
set reserved_step 3
set samples_per_edge 8
set buffer BUFx2_ASAP7_75t_L
set buffer_gap 6.0                              ;# um from the block's edge to the buffers' row
set signal_layers M2-M7
set halo_width 1.2                              ;# um of M7 closed beside the block's west and east edges

# HOOKS
# A tool that gives nets a layer range of their own keeps the feedthroughs on M7 in its hooks; elsewhere the
# global router chooses their layers.
proc keep_nets_on_layer {nets layer} {}

if {[info exists ::env(DROPIN_HOOKS)] && $::env(DROPIN_HOOKS) ne ""} {
  source $::env(DROPIN_HOOKS)
}
