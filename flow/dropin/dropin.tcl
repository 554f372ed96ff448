source flow/dropin/setup.tcl
file mkdir $out
file delete $out/route_drc.rpt $out/congestion.rpt

read_dropin_lefs
set master [[ord::get_db] findMaster atb_top]
set micron [[ord::get_db_tech] getDbUnitsPerMicron]

# BLOCK PORTS
# Each signal port with its bus, edge and place along that edge in um, from the abstract's first pin shape.
set ports {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  set name [$mterm getName]
  set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
  if {[$box xMin] == 0} {
    set edge west
    set place [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
  } elseif {[$box yMin] == 0} {
    set edge south
    set place [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
  } else {
    continue
  }
  lappend ports [list $name [$mterm getIoType] $edge $place [[$box getTechLayer] getName]]
}

# SAMPLES
# On each edge, inputs and two outputs spread evenly along it. Each input is driven by a chip buffer from a
# chip port, and each output drives a chip buffer to a chip port.
proc spread {list count} {
  set picked {}
  set step [expr {double([llength $list]) / $count}]
  for {set index 0} {$index < $count} {incr index} {
    lappend picked [lindex $list [expr {int(($index + 0.5) * $step)}]]
  }
  return $picked
}

set samples {}
foreach edge {west south} {
  foreach direction {INPUT OUTPUT} count [list [expr {$samples_per_edge - 2}] 2] {
    set candidates [lsort -real -index 3 [lsearch -all -inline -index 2 \
      [lsearch -all -inline -index 1 $ports $direction] $edge]]
    lappend samples {*}[spread $candidates $count]
  }
}

# NETLIST
# Every bus of the block gets a chip wire of its width, and the sampled bits meet the buffers. Each reserved
# track carries a feedthrough from a south port to a north port.
set buses {}
foreach port $ports {
  set name [lindex $port 0]
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
    dict set buses $bus [expr {max($bit + 1, [dict exists $buses $bus] ? [dict get $buses $bus] : 0)}]
  } else {
    dict set buses $name 0
  }
}

# The block's M7 tracks start 16 nm from its west edge, as the kit lays them, and every third is the chip's.
set step [expr {$reserved_step * [[[ord::get_db_tech] findLayer M7] getPitch]}]
set tracks {}
for {set x 16} {$x < [$master getWidth]} {incr x $step} {
  lappend tracks [format %.3f [expr {$block_x + $x / double($micron)}]]
}

set port_names {}
set declarations {}
set body {}
for {set index 0} {$index < [llength $samples]} {incr index} {
  lassign [lindex $samples $index] name direction edge
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
    set wire "block_$bus\[$bit\]"
  } else {
    set wire block_$name
  }
  if {$direction eq "INPUT"} {
    set port ${edge}_in_$index
    lappend declarations "  input $port;"
    lappend body "  $buffer u_${edge}_$index (.A($port), .Y($wire));"
  } else {
    set port ${edge}_out_$index
    lappend declarations "  output $port;"
    lappend body "  $buffer u_${edge}_$index (.A($wire), .Y($port));"
  }
  lappend port_names $port
}
set last [expr {[llength $tracks] - 1}]
lappend port_names cross_south cross_north
lappend declarations "  input \[$last:0\] cross_south;" "  output \[$last:0\] cross_north;"
lappend body "  assign cross_north = cross_south;"
set connections {}
dict for {bus width} $buses {
  if {$width} {
    lappend declarations "  wire \[[expr {$width - 1}]:0\] block_$bus;"
  } else {
    lappend declarations "  wire block_$bus;"
  }
  lappend connections ".$bus\(block_$bus\)"
}
set netlist [open $out/dropin.v w]
puts $netlist "module dropin ([join $port_names {, }]);"
puts $netlist [join $declarations \n]
puts $netlist [join $body \n]
puts $netlist "  atb_top u_block ([join $connections {, }]);"
puts $netlist "endmodule"
close $netlist

read_verilog $out/dropin.v
link_design dropin
set block [ord::get_db_block]

# FLOORPLAN
set die_width [format %.3f [expr {ceil(([$master getWidth] / double($micron) + 2 * $block_x) / $site_width) * $site_width}]]
set die_height [format %.3f [expr {ceil(([$master getHeight] / double($micron) + 2 * $block_y) / $row_height) * $row_height}]]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
source $platform/openRoad/make_tracks.tcl
place_macro -macro_name u_block -location [list $block_x $block_y] -orientation R0 -exact
[$block findInst u_block] setPlacementStatus LOCKED
cut_rows -halo_width_x 1.08 -halo_width_y 1.08

# PINS
# The feedthroughs enter and leave on M7 straight above and below their track, and each buffer's chip port
# faces its block pin across the margin on the pin's own layer.
for {set index 0} {$index <= $last} {incr index} {
  set x [lindex $tracks $index]
  place_pin -pin_name "cross_south\[$index\]" -layer M7 -location [list $x 0] -force_to_die_boundary
  place_pin -pin_name "cross_north\[$index\]" -layer M7 -location [list $x $die_height] -force_to_die_boundary
}
for {set index 0} {$index < [llength $samples]} {incr index} {
  lassign [lindex $samples $index] name direction edge place layer
  set port ${edge}_[expr {$direction eq "INPUT" ? "in" : "out"}]_$index
  if {$edge eq "west"} {
    place_pin -pin_name $port -layer $layer -location [list 0 [expr {$block_y + $place}]] -force_to_die_boundary
  } else {
    place_pin -pin_name $port -layer $layer -location [list [expr {$block_x + $place}] 0] -force_to_die_boundary
  }
}

# BUFFERS
# Each buffer stands in the margin in line with its pins, and the detailed placer puts it on a row.
for {set index 0} {$index < [llength $samples]} {incr index} {
  lassign [lindex $samples $index] name direction edge place
  if {$edge eq "west"} {
    set x [expr {$block_x - $buffer_gap}]
    set y [expr {$block_y + $place}]
  } else {
    set x [expr {$block_x + $place}]
    set y [expr {$block_y - $buffer_gap}]
  }
  set inst [$block findInst u_${edge}_$index]
  $inst setLocation [expr {round($x * $micron)}] [expr {round($y * $micron)}]
  $inst setPlacementStatus PLACED
}
detailed_placement
check_placement

# ROUTING
# Over the block the reserved tracks are M7's only capacity, and each gcell column holds as many feedthroughs
# as tracks. The feedthroughs are kept on M7, a strip of M7 is closed beside the block's west and east edges
# one reserved pitch away from them, and no rounds of overflow removal are run. Without any one of the three,
# feedthroughs near the edges left their tracks through the gcell column that straddles an edge, and the run
# overflowed or left reserved tracks empty.
set box [[$block findInst u_block] getBBox]
set m7 [[ord::get_db_tech] findLayer M7]
set halo [expr {round($halo_width * $micron)}]
set gap [expr {$reserved_step * [$m7 getPitch]}]
odb::dbObstruction_create $block $m7 [expr {[$box xMin] - $halo}] [$box yMin] [expr {[$box xMin] - $gap}] [$box yMax]
odb::dbObstruction_create $block $m7 [expr {[$box xMax] + $gap}] [$box yMin] [expr {[$box xMax] + $halo}] [$box yMax]

set_routing_layers -signal $signal_layers
keep_nets_on_layer [get_nets cross_*] M7
global_route -congestion_report_file $out/congestion.rpt -congestion_iterations 0 -verbose
detailed_route -output_drc $out/route_drc.rpt -verbose 1

write_def $out/dropin.def
write_db $out/dropin.odb
