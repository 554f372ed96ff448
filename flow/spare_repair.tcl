# Shift-mode hold on the spare flops' chain links, repaired on the extracted layout of the spare stage. Only the
# links' nets may take hold cells: every other net, every start cell and every spare is kept as it is.
source flow/lib.tcl
source flow/$level/setup.tcl

read_corner_libraries $timing_corners
read_db $out/spares.odb
set ::stage_parasitics $out/spares.spef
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
set spare_cells [layout_cells]

# The links: the nets on the spare flops' scan input and output
set links {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} continue
  foreach pin {SI QN} {
    dict set links [[[$inst findITerm $pin] getNet] getName] 1
  }
}
remove_fillers
set kept {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} continue
  $inst setDoNotTouch 1
  lappend kept $inst
}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [dict exists $links [$net getName]] || [$net isDoNotTouch]} continue
  $net setDoNotTouch 1
  lappend kept $net
}

set report [open $out/spare_repair.rpt w]
proc link_hold {} {
  set worst {}
  foreach name [dict keys $::links] {
    foreach iterm [[[ord::get_db_block] findNet $name] getITerms] {
      if {![$iterm isInputSignal]} continue
      set slack [get_property [sta::db_to_sta_pin $iterm] slack_min]
      if {![llength $worst] || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}
in_shift_mode {
  puts $report [format "before: shift-mode hold WNS %.1f ps, on the links %.1f ps" [worst_slack -min] [link_hold]]
}
global_route -start_incremental
in_shift_mode {
  repair_timing -hold -hold_margin $hold_margin
  puts $report [format "after repair, before routing: shift-mode hold WNS %.1f ps, on the links %.1f ps" \
    [worst_slack -min] [link_hold]]
}
foreach object $kept {
  $object setDoNotTouch 0
}

# Hold cells are legalized with every other cell locked.
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $spare_cells [$inst getName]] && [$inst getPlacementStatus] ne "LOCKED"} {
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
  if {[dict exists $spare_cells $name] && [dict get $spare_cells $name] eq [dict get $end_cells $name]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched [$net getName] 1
    }
  }
}
# The repair takes up the wires of nets that it tried, even where it kept nothing: those are routed again too.
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    dict set touched [$net getName] 1
  }
}
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
if {[dict size $touched]} {
  detailed_route -output_drc $out/route_drc.rpt
}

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
set hold_cells 0
dict for {name entry} $end_cells {
  if {![dict exists $spare_cells $name]} {
    incr hold_cells
  }
}
puts $report "hold_cells $hold_cells"
dict for {name count} $counts {
  puts $report "cells_$name $count"
}
puts $report "nets_rewired_in_repair [dict size $touched]"
close $report
if {[dict get $counts removed] || [dict get $counts moved] || [dict get $counts resized]} {
  error "start cells changed: $counts"
}

write_stage route

# PARASITICS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/route.spef
