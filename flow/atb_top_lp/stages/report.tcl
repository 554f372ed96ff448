# Release 1.5's stage report: the flow's, with a power estimate on the workload's port activity.
source flow/lib.tcl
source flow/$level/setup.tcl
set stage $::env(STAGE)

# Stages before the clock tree are timed at the slow corner with ideal clocks, the later ones at every corner
# with the parasitics that the stage knows.
if {$stage in {floorplan place}} {
  read_libraries
  read_db $out/$stage.odb
  read_constraints
  estimate_parasitics -placement
} elseif {$stage eq "cts"} {
  read_tree_stage $stage
  estimate_parasitics -placement
} elseif {$stage eq "grt"} {
  read_tree_stage $stage
  estimate_parasitics -global_routing
} else {
  # The port budgets take the mean clock arrival from the extracted parasitics, so these are read ahead of the
  # constraints, and again after them for the loads that the constraints set.
  read_corner_libraries $timing_corners
  read_db $out/$stage.odb
  set ::stage_parasitics $out/$stage.spef
  read_stage_parasitics
  set ::clock_tree_built 1
  read_constraints
  read_stage_parasitics
}
report_stage $stage

# POWER ESTIMATE
# At the slow corner, with the workload's activity at the ports (settings), for comparing layouts; only the
# sign-off run's figure counts.
foreach {ports activity duty} $workload_activity {
  set_power_activity -input_ports [get_ports $ports] -activity $activity -duty $duty
}
set power_corner [expr {[info exists ::corner_names] ? [list -corner ss] : {}}]
with_output_to_variable power {report_power {*}$power_corner}
set file [open $out/${stage}_power.rpt w]
puts $file $power
close $file
