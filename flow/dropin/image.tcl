source flow/dropin/setup.tcl

read_dropin_lefs
read_def $out/dropin.def

# The whole drop-in, and the block's south-west part around the westmost buffer on the south edge, where the
# feedthroughs enter the block on their tracks between the block's own pins.
set block [ord::get_db_block]
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
set buffers [lsort -integer -index 1 [lmap inst [$block getInsts] {
  if {![string match u_south_* [$inst getName]]} continue
  list $inst [lindex [$inst getLocation] 0]
}]]
set x [expr {[lindex $buffers 0 1] / double($micron)}]

save_image -width 900 -display_option {Misc/Instances/Blockages false} $out/dropin.png
save_image -area [list [expr {$x - 6}] [expr {$block_y - 8}] [expr {$x + 6}] [expr {$block_y + 2}]] -width 1000 \
  -display_option {Misc/Instances/Blockages false} $out/dropin_south.png
