source flow/lib.tcl
source flow/$level/setup.tcl

read_libraries
read_verilog $out/synth.v
link_design $level
read_constraints
set_dont_use $dont_use

source flow/$level/floorplan.tcl

# SCAN FLOPS
puts "scan flops: [swap_scan_flops]"
write_stage floorplan
