# Release 1.5's cts stage: the flow's, with hold repair that may use the kit's hold buffers.
source flow/lib.tcl
source flow/$level/setup.tcl

read_corner_libraries $timing_corners
read_db $out/place.odb
read_constraints
set_dont_use $dont_use

# CLOCK TREE
source flow/$level/clock.tcl

# TIMING REPAIR
# The port budgets count from the mean clock arrival of the built tree, so the constraints are read again.
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
in_shift_mode {repair_design {*}$repair_design_options}
repair_timing -setup -setup_margin $setup_margin
in_shift_mode {repair_hold $hold_margin}
detailed_placement
check_placement

write_stage cts
