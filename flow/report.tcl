source flow/lib.tcl
source flow/$level/setup.tcl

read_libraries
read_db $out/$::env(STAGE).odb
read_constraints
estimate_parasitics -placement
report_stage $::env(STAGE)
