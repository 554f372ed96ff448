# Release 1.5's placement: the flow's, without buffers on the inputs that the settings name, and with the nets
# of the settings kept to their layers.
source flow/lib.tcl
source flow/$level/setup.tcl

read_libraries
read_db $out/floorplan.odb
read_constraints
set_dont_use $dont_use

# REGIONS
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set index 0
foreach {pattern box} $register_regions {
  set region [odb::dbRegion_create $block region_$index]
  $region setRegionType INCLUSIVE
  lassign [lmap value $box {expr {round($value * $micron)}}] x0 y0 x1 y1
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set cells [get_cells $pattern -filter "ref_name =~ SDFH*"]
  if {![llength $cells]} {
    error "no register matches $pattern"
  }
  foreach cell $cells {
    $region addInst [$block findInst [get_full_name $cell]]
  }
  puts "region_$index: [llength $cells] registers of $pattern in $box um"
  incr index
}

# FIRST PLACEMENT
global_placement -density $place_density

# SCAN CHAINS
set flops [llength [get_cells -filter "ref_name =~ SDFH*"]]
set chains [expr {int(ceil(double($flops) / $flops_per_chain))}]
set lengths [stitch_scan_chains $chains]
puts "scan chains: [llength $lengths], lengths $lengths"
set chain_file [open $out/scan_chains.txt w]
puts $chain_file $lengths
close $chain_file

# ELECTRICAL REPAIR
electrical_repair_for_limits_only

# PORT BUFFERS
# Outputs get a buffer at the port, and so do the inputs that the settings name unless they meet registers alone.
in_shift_mode {buffer_ports -inputs -outputs}
set port_buffers {}
foreach port [get_ports $unbuffered_inputs -filter "direction == input"] {
  foreach pin [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {![string match "BUF*" [get_property $cell ref_name]]} continue
    # A port may meet registers alone with no buffer between: logic keeps its buffer.
    set loads [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]] \
      -filter "direction == input"]
    set registers [lsearch -all -inline -glob [lmap load $loads {get_property [get_cells -of_objects $load] ref_name}] SDFH*]
    if {[llength $loads] && [llength $registers] == [llength $loads]} {
      lappend port_buffers $cell
    }
  }
}
remove_buffers $port_buffers
puts "port buffers left out: [llength $port_buffers]"

# UPPER LAYERS
foreach {kind pattern layers} $upper_layer_nets {
  set nets [get_nets -quiet -of_objects [get_$kind -quiet $pattern]]
  if {![llength $nets]} {
    error "no net matches $pattern"
  }
  keep_nets_on_layers $nets $layers
  puts "nets on $layers: [llength $nets] ($pattern)"
}

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -incremental -density $place_density
estimate_parasitics -placement
in_shift_mode {repair_design {*}$repair_design_options}
detailed_placement

# TIMING REPAIR
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
improve_placement
check_placement

write_stage place
