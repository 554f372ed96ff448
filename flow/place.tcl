source flow/lib.tcl
source flow/$level/setup.tcl

read_libraries
read_db $out/floorplan.odb
read_constraints
set_dont_use $dont_use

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

# PORT BUFFERS
in_shift_mode {buffer_ports -inputs -outputs}

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -incremental -density $place_density
estimate_parasitics -placement
in_shift_mode {repair_design}
detailed_placement

# TIMING REPAIR
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
improve_placement
check_placement

write_stage place
