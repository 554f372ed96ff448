# Release 1.5's hooks: those of the flow, and nets kept to a layer range, which the routers and the repairs keep to.
source tools/pnr_hooks.tcl
proc keep_nets_on_layers {nets layers} {
  set_net_routing -layers $layers $nets
}
# Repairs keep to the limits of the libraries and constraints: no cures for noise on nets into or over blocks.
proc electrical_repair_for_limits_only {} {
  set_signoff_parts -noise_cures 0
}
