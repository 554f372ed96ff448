# OUTLINE
# Four columns of two tiles, the south row upright and the north row mirrored so that both face the spine. The
# spine is as high as the query SRAMs and a gap to each row, and the die adds only a thin margin around it.
set tile_master [[ord::get_db] findMaster atb_tile]
set tile_width [expr {[$tile_master getWidth] / 1000.0}]
set tile_height [expr {[$tile_master getHeight] / 1000.0}]
set query_master [[ord::get_db] findMaster fakeram7_256x256]
set sram_height [expr {[$query_master getHeight] / 1000.0}]
set sram_width [expr {[$query_master getWidth] / 1000.0}]
set spine_height [expr {$sram_height + 2 * $spine_gap}]
set grid 0.432
proc snap {value step} {
  expr {round(ceil($value / $step - 1e-9) * $step * 1000) / 1000.0}
}
proc snap_near {value step} {
  expr {round(round($value / $step) * $step * 1000) / 1000.0}
}
# The SRAMs' pins lie on M4 at multiples of 0.048 um from their origin, so each SRAM stands on a common grid of
# the rows and the M4 tracks. Off it, the router finds no way into the pins.
set sram_grid 2.16

set column_pitch [snap [expr {$tile_width + $channel}] $grid]
set first_column [snap $edge_margin $grid]
set width [snap [expr {$first_column + 3 * $column_pitch + $tile_width + $edge_margin}] $grid]
set height [snap [expr {2 * $edge_margin + 2 * $tile_height + $spine_height}] 0.27]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $width $height] \
  -core_area [list $edge_margin $edge_margin [expr {$width - $edge_margin}] [expr {$height - $edge_margin}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers

set spine_bottom [expr {$edge_margin + $tile_height}]
set spine_top [expr {$height - $edge_margin - $tile_height}]

# TILES
# Tile 2c sits in the north row of column c and tile 2c+1 in the south row.
set tiles [names [get_cells -filter "ref_name == atb_tile"]]
set column_x {}
for {set column 0} {$column < 4} {incr column} {
  set x [expr {$first_column + $column * $column_pitch}]
  lappend column_x $x
  place_macro -macro_name [lindex $tiles [expr {2 * $column}]] -location [list $x $spine_top] -orientation MX -exact
  place_macro -macro_name [lindex $tiles [expr {2 * $column + 1}]] -location [list $x $edge_margin] -orientation R0 -exact
}

# The channels between tiles carry only wires.
foreach x [lrange $column_x 1 end] {
  set channel_left [expr {$x - $column_pitch + $tile_width}]
  create_blockage -region [list $channel_left $edge_margin $x $spine_bottom]
  create_blockage -region [list $channel_left $spine_top $x [expr {$height - $edge_margin}]]
}

# QUERY SRAMS
# Each query SRAM stands in the spine of its column with its pin edge under the tile pins of the query bits,
# whose places the tile's floorplan wrote.
set query_pins {}
set order_file [open $tile_build/pin_order.txt]
foreach line [split [read $order_file] \n] {
  if {[string match {bc_q\[*} $line]} {
    lappend query_pins [lindex $line 1]
  }
}
close $order_file
set query_centre [expr {([tcl::mathfunc::min {*}$query_pins] + [tcl::mathfunc::max {*}$query_pins]) / 2}]
set sram_y [snap_near [expr {$spine_bottom + $spine_gap}] $sram_grid]
set queries [names [get_cells -filter "ref_name == fakeram7_256x256"]]
foreach sram $queries x $column_x {
  place_macro -macro_name $sram -location [list [snap [expr {$x + $query_centre}] $grid] $sram_y] -orientation R0 -exact
}

# SPINE SRAMS
# The row-statistics SRAM stands at the west end of the spine with its pins facing east, towards the probability
# pipeline. Both partial-sum banks and the cosine and sine table stand in the centre, between the query SRAMs of
# columns 1 and 2, with their pins facing the post-processing between them.
set spine_middle [expr {($spine_bottom + $spine_top) / 2}]
set stat [names [get_cells -filter "ref_name == fakeram_256x64 && full_name =~ *stat*"]]
set stat_height [expr {[[[ord::get_db] findMaster fakeram_256x64] getHeight] / 1000.0}]
set stat_width [expr {[[[ord::get_db] findMaster fakeram_256x64] getWidth] / 1000.0}]
place_macro -macro_name $stat -location [list [snap [expr {$edge_margin + 2 * $macro_halo}] $grid] \
  [snap_near [expr {$spine_middle - $stat_height / 2}] $sram_grid]] -orientation MY -exact

set centre_east [expr {[lindex $column_x 2] + $query_centre - 2 * $macro_halo}]
set centre_west [expr {[lindex $column_x 1] + $query_centre + $sram_width + 2 * $macro_halo}]
set banks [names [get_cells -filter "ref_name == fakeram_256x64 && full_name =~ *psum*"]]
set bank_x [snap [expr {$centre_east - $stat_width}] $grid]
place_macro -macro_name [lindex $banks 0] -location [list $bank_x $sram_y] -orientation R0 -exact
# The second bank stacks on the first at the next grid step, which keeps the pair within the query SRAMs' height
# give or take a grid step, whatever the tile height does to the spine's position.
place_macro -macro_name [lindex $banks 1] -location [list $bank_x [snap [expr {$sram_y + $stat_height + $sram_grid}] $sram_grid]] \
  -orientation R0 -exact
set table [names [get_cells -filter "ref_name == fakeram7_256x32"]]
set table_height [expr {[[[ord::get_db] findMaster fakeram7_256x32] getHeight] / 1000.0}]
place_macro -macro_name $table -location [list [snap $centre_west $grid] [snap_near [expr {$spine_middle - $table_height / 2}] $sram_grid]] \
  -orientation MY -exact

# M7 RESERVATION
# Every third M7 track over the whole die is left to the chip. Each one is blocked for the router, and global
# routing counts the blockages, a third of the capacity.
set block [ord::get_db_block]
set m7 [[ord::get_db_tech] findLayer M7]
set m7_grid [$block findTrackGrid $m7]
set m7_half [expr {[$m7 getWidth] / 2}]
set die [$block getDieArea]
set reserved 0
set m7_x [$m7_grid getGridX]

# TAPS
# Row pieces in the channels are dropped, so that no tap or end cap stands there.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width [expr {$channel - 1}]

# POWER GRID
# Rails on M1 and M2 rise through M5 to M6 straps, which also cross the tiles and meet their M5 pins. M7 carries
# single-track straps, since no wider strap fits between two reserved tracks, so they stand every 42 tracks and
# reach dense M8 straps within 3.2 um. M8 and M9 carry the supply across the die, with the M9 straps as the
# block's pins. The grid is sized for the rows beside the SRAMs, where the repeaters of the SRAM buses draw
# about 2 mW in a strip 60 um long (specification, Power).
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set m7_first [lindex $m7_x 1]
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.2
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.2
add_pdn_stripe -grid core -layer M7 -width 0.032 -spacing 0.032 -pitch $m7_strap_pitch \
  -offset [expr {($m7_first / 1000.0) - $edge_margin}]
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 6.4 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 25.0 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
# A one-track M7 strap takes a column of cuts along the full width of each M8 strap, not one cut.
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

define_pdn_grid -name tiles -voltage_domains CORE -macro -cells atb_tile
add_pdn_connect -grid tiles -layers {M5 M6}

# The SRAM grid clears the core grid only close to each SRAM. At the placement halo the core's M5 straps stopped
# short of the outermost row beside the SRAM, whose rails then reached no strap over the SRAM's width.
define_pdn_grid -name srams -voltage_domains CORE -macro -cells {fakeram.*} -halo $sram_grid_halo
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.2
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
pdngen

# PINS
# The stream port enters the west edge within the spine on M4 and M6 by turns. The fabric port, clock, reset
# and scan enter the south edge on free M7 tracks, centred, with the clock in the middle.
proc bits {pattern} {
  names [get_ports $pattern]
}
set stream_pins [bits te_*]
set stream_step [expr {($spine_top - $spine_bottom - 2 * $spine_gap) / [llength $stream_pins]}]
set y [expr {$spine_bottom + $spine_gap}]
set layer M4
foreach pin $stream_pins {
  place_pin -pin_name $pin -layer $layer -location [list 0 $y] -force_to_die_boundary
  set layer [expr {$layer eq "M4" ? "M6" : "M4"}]
  set y [expr {$y + $stream_step}]
}

set south_pins [concat [bits scan_in*] [bits rst_n] [bits scan_en] \
  [bits fab_in_valid] [bits fab_in_first] [bits fab_in_last] [bits fab_in_ready] [bits fab_in_data*] \
  [bits clk] \
  [bits fab_out_data*] [bits fab_out_valid] [bits fab_out_last] [bits fab_out_ready] [bits scan_out*]]
set m7_straps {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M7"} {
        lappend m7_straps [expr {([$wire xMin] + [$wire xMax]) / 2}]
      }
    }
  }
}
set free_tracks {}
for {set index 0} {$index < [llength $m7_x]} {incr index} {
  set x [lindex $m7_x $index]
  if {$index % 3 == 0 || $x in $m7_straps} continue
  lappend free_tracks $x
}

# SOUTH PINS BETWEEN THE QUERY SRAMS
# A south pin's wire crosses the tile row on M7 and meets its first buffer where it enters the spine. Under a
# query SRAM that is the 4 um strip beside it, where the buffers crowd the rails, so no pin takes a track within
# 2 um of a query SRAM's width. Every second free track is used, which keeps the row of pins about 200 um long.
set landing_margin 2000
set query_spans [lmap sram $queries {
  set box [[$block findInst $sram] getBBox]
  list [expr {[$box xMin] - $landing_margin}] [expr {[$box xMax] + $landing_margin}]
}]
set landing_tracks {}
foreach x $free_tracks {
  set clear 1
  foreach span $query_spans {
    if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} {
      set clear 0
    }
  }
  if {$clear} {
    lappend landing_tracks $x
  }
}
set pin_step 2
set clock_index [lsearch -exact $south_pins clk]
set centre_track [lsearch -sorted -integer -bisect $landing_tracks [expr {round($width * 500)}]]
set track [expr {$centre_track - $pin_step * $clock_index}]
foreach pin $south_pins {
  set x [expr {[lindex $landing_tracks $track] / 1000.0}]
  place_pin -pin_name $pin -layer M7 -location [list $x 0] -force_to_die_boundary
  incr track $pin_step
}

# M7 RESERVATION BLOCKAGES
# The blockages go in after the grid. Present while the grid was built, they cost VSS every M7 strap but one,
# on the free track just west of each reserved one, and the VSS drop read 93%; the straps keep the LEF spacing
# to them either way.
for {set index 0} {$index < [llength $m7_x]} {incr index 3} {
  set x [lindex $m7_x $index]
  odb::dbObstruction_create $block $m7 [expr {$x - $m7_half}] [$die yMin] [expr {$x + $m7_half}] [$die yMax]
  incr reserved
}
puts "reserved M7 tracks: $reserved"
