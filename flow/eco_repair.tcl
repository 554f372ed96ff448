source flow/lib.tcl
source flow/$level/setup.tcl
source flow/$level/eco.tcl

# The patched layout is timed with its own extracted parasitics. The margins are the flow's own, which every path
# of the released layout meets, so only paths of the change are repaired.
read_corner_libraries $timing_corners
read_db $out/patch.odb
set ::stage_parasitics $out/patch.spef
read_stage_parasitics
set ::clock_tree_built 1
read_constraints
read_stage_parasitics
set_dont_use $dont_use

set block [ord::get_db_block]
source $out/start_cells.tcl

proc layout_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
  }
  return $cells
}
set patched_cells [layout_cells]

# REPAIR
# Only the change is repaired. Nets that a new cell touches, and cells on such nets, may change, and every other
# cell and net of the start is kept as it is.
set free_nets {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set free_nets [$net getName] 1
    }
  }
}
set kept {}
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} continue
  set touched_by_change 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [dict exists $free_nets [$net getName]]} {
      set touched_by_change 1
    }
  }
  if {!$touched_by_change || [[$inst getMaster] isBlock] || [[$inst getMaster] isSequential]} {
    $inst setDoNotTouch 1
    lappend kept $inst
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && ![dict exists $free_nets [$net getName]]} {
    $net setDoNotTouch 1
    lappend kept $net
  }
}

global_route -start_incremental
in_shift_mode {repair_design}
repair_timing -setup -setup_margin $eco_setup_margin
in_shift_mode {repair_timing -hold -hold_margin $hold_margin}
foreach object $kept {
  $object setDoNotTouch 0
}

# Repair cells are legalized with every cell of the patched layout locked.
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $patched_cells [$inst getName]] && [$inst getPlacementStatus] ne "LOCKED"} {
    lappend locked [list $inst [$inst getPlacementStatus]]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach entry $locked {
  [lindex $entry 0] setPlacementStatus [lindex $entry 1]
}
check_placement
global_route -end_incremental

# ROUTE
set end_cells [layout_cells]
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $patched_cells $name] && [dict get $patched_cells $name] eq [dict get $end_cells $name]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched [$net getName] 1
    }
  }
}
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
detailed_route -output_drc $out/route_drc.rpt

# FILL
filler_placement $fillers
global_connect
check_placement

# COUNTS
set end_cells [layout_cells]
set counts [dict create added 0 removed 0 moved 0 resized 0]
dict for {name entry} $end_cells {
  if {![dict exists $start_cells $name]} {
    dict incr counts added
  }
}
dict for {name entry} $start_cells {
  if {![dict exists $end_cells $name]} {
    dict incr counts removed
    continue
  }
  set end [dict get $end_cells $name]
  if {[lrange $entry 1 2] ne [lrange $end 1 2]} {
    dict incr counts moved
  }
  if {[lindex $entry 0] ne [lindex $end 0]} {
    dict incr counts resized
  }
}
set report [open $out/eco_counts.rpt w]
dict for {name count} $counts {
  puts $report "cells_$name $count"
}
puts $report "nets_rewired_in_repair [dict size $touched]"
close $report

write_stage route

# PARASITICS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/route.spef
