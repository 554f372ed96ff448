# The changed nets of a metal-only change take the wiring of the routing session (flow/metal_route.tcl) in the
# edited database, which keeps every other wire as released and the unused spares dont_touch. The layout is then
# written and extracted. Its DEF must equal the edited DEF with the routed nets spliced in (flow/splice_def.py).
source flow/lib.tcl
source flow/$level/setup.tcl

read_libraries
read_db $out/metal_edit.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# WIRES
set encoder [odb::dbWireEncoder]
set wires [open $out/metal_wires.txt]
foreach line [split [string trim [read $wires]] \n] {
  lassign $line name steps
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    error "net $name is still routed in the edited database"
  }
  $encoder begin [odb::dbWire_create $net]
  foreach step $steps {
    set args [lassign $step kind]
    switch $kind {
      path {$encoder newPath [$tech findLayer [lindex $args 0]] [lindex $args 1]}
      junction {$encoder newPath {*}$args}
      point {$encoder addPoint {*}$args}
      via {$encoder addTechVia [$tech findVia [lindex $args 0]]}
      rect {$encoder addRect {*}$args}
    }
  }
  $encoder end
}
close $wires

write_stage route
if {[exec cmp $out/route.def $out/metal.def] ne ""} {
  error "the layout's DEF differs from the spliced one"
}

# PARASITICS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/route.spef
