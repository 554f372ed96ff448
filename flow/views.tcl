source flow/lib.tcl
source flow/$level/setup.tcl

read_libraries
read_db $out/route.odb
read_spef $out/route.spef

# The timing view is written without the constraints' driving cells, which would otherwise count the clock
# port's driver into every arc, and with the scan enable free, so that both modes find their arcs.
set source [open constraints/$level.sdc]
set view_sdc [open $out/views.sdc w]
foreach line [split [read $source] \n] {
  if {![string match "set_driving_cell *" $line]} {
    puts $view_sdc $line
  }
}
close $source
close $view_sdc
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $out/views.sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
read_spef $out/route.spef

# The hand-off constraints carry the port budgets' reference as it stands on this layout, so that they read
# without the helper that finds it.
if {$corner eq "SS"} {
  set reference [open $out/port_reference.txt w]
  set options [dict create {*}$::outside]
  if {[dict exists $options -reference_pin]} {
    dict set options -reference_pin [get_full_name [dict get $options -reference_pin]]
  }
  puts $reference $options
  close $reference
}

set view [string tolower $corner]
write_timing_model -library_name ${level}_$view $out/${level}_$view.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/$level.lef
}
