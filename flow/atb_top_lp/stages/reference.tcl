# The register that the port budgets of release 1.5 count from: on the routed layout before the spares, the one
# nearest the registers' mean clock arrival, as the constraints find it, written as the pin pattern that
# PORT_REFERENCE takes once the spares stand.
source flow/lib.tcl
source flow/$level/setup.tcl

read_corner_libraries $timing_corners
read_db $out/route.odb
set ::stage_parasitics $out/route.spef
read_stage_parasitics
set ::clock_tree_built 1
read_constraints
read_stage_parasitics
set options [dict create {*}$::outside]
if {![dict exists $options -reference_pin]} {
  error "the constraints name no reference register"
}
set pin [get_full_name [dict get $options -reference_pin]]
set pattern [regsub {\$_[A-Z0-9_]+_/CLK$} $pin {*/CLK}]
if {[llength [get_pins $pattern]] != 1} {
  error "$pattern names [llength [get_pins $pattern]] pins"
}
set file [open $out/port_reference_register.txt w]
puts $file $pattern
close $file
puts "port reference: $pattern"
