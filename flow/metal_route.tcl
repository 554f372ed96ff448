# Routes the nets of a metal-only change and nothing else. The router moves wires that are in its way, so in this
# session, read from the edited DEF, every other net is made special with its shapes as special wires, which the
# router keeps as they are. The changed nets' wiring is then written out, as DEF for flow/splice_def.py and as path
# steps for flow/metal_finish.tcl.
source flow/lib.tcl
source flow/$level/setup.tcl

read_lefs
read_def $out/metal_edit.def
set block [ord::get_db_block]

set changed {}
set names [open $out/metal_nets.txt]
foreach name [split [string trim [read $names]] \n] {
  dict set changed $name 1
}
close $names

# HELD WIRES
set held 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
  set wire [$net getWire]
  $net setSpecial
  if {$wire eq "NULL"} continue
  set special [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      odb::dbSBox_create $special [$shape getTechVia] {*}[$shape getViaXY] NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  incr held
}
puts "held nets: $held"

# ROUTE
# Only the changed nets are left to route, and only below M6, so that M6 to M9 and their vias stay as released.
set_routing_layers -signal M2-M5
global_route
detailed_route -bottom_routing_layer M2 -top_routing_layer M5 -output_drc $out/metal_route_drc.rpt
write_def $out/metal_routed.def

# The changed nets' wiring, as the path steps that rebuild it in the full database (flow/metal_finish.tcl)
set wires [open $out/metal_wires.txt w]
set decoder [odb::dbWireDecoder]
dict for {name flag} $changed {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL"} continue
  $decoder begin $wire
  set steps {}
  while {[set op [$decoder next]] != 12} {
    switch $op {
      0 {lappend steps [list path [[$decoder getLayer] getName] [$decoder getWireType]]}
      1 {lappend steps [list junction [$decoder getJunctionValue] [$decoder getWireType]]}
      4 {lappend steps [list point {*}[$decoder getPoint]]}
      5 {lappend steps [list point {*}[$decoder getPoint_ext]]}
      7 {lappend steps [list via [[$decoder getTechVia] getName]]}
      8 {lappend steps [list rect {*}[$decoder getRect]]}
      default {error "net $name: wire step $op is not rebuilt"}
    }
  }
  puts $wires [list $name $steps]
}
close $wires
