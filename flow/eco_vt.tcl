# Timing ECO of a routed layout by threshold swaps alone: LVT cells on late paths take their SLVT twin, which has
# the same footprint and pins. Placement, wires and the clock tree stay as they are, and the run stops if any cell
# is added, removed or moved, or if hold at the fast corner ends under the level's floor.
source flow/lib.tcl
source flow/$level/setup.tcl
source flow/$level/eco.tcl

read_corner_libraries $timing_corners
read_db $eco_start
set ::stage_parasitics $eco_start_parasitics
read_stage_parasitics
set ::clock_tree_built 1
read_constraints
read_stage_parasitics
set_dont_use $dont_use

set block [ord::get_db_block]
proc layout_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
  }
  return $cells
}

proc loop_pins {kind} {
  set pins {}
  dict for {group pattern} $::loop_registers {
    lappend pins {*}[get_pins -of_objects [get_cells $pattern] -filter "name == $kind"]
  }
  return $pins
}

proc timing_line {label} {
  set loop [tcl::mathfunc::min {*}[lmap pin [loop_pins D] {get_property $pin slack_max}]]
  return [format "%s: setup WNS %.1f ps, TNS %.1f ps, loop WNS %.1f ps, hold WNS %.1f ps" $label [worst_slack -max] \
    [total_negative_slack -max] $loop [worst_slack -min]]
}

set start_cells [layout_cells]
set report [open $out/eco_summary.rpt w]
puts $report [timing_line start]

# Clock tree cells and nets are held as they are, and so are the registers: the repair takes up the wires of a
# swapped register's output again, where a swapped gate keeps its wires.
set held {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    $net setDoNotTouch 1
    lappend held $net
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        [$iterm getInst] setDoNotTouch 1
        lappend held [$iterm getInst]
      }
    }
  }
}

# SWAPS
# The loop's margin is taken as setup uncertainty on its registers' clock pins for the length of the repair.
set loop_clocks [loop_pins CLK]
set_clock_uncertainty -setup [expr {$eco_setup_uncertainty + $eco_loop_margin}] $loop_clocks
puts $report [timing_line "loop margin applied"]
repair_timing -setup -sequence vt_swap -match_cell_footprint -skip_cell_moves -skip_pin_swap -skip_gate_cloning \
  -skip_buffering -skip_buffer_removal -skip_size_down -skip_remap -setup_margin $eco_setup_margin
set_clock_uncertainty -setup $eco_setup_uncertainty $loop_clocks
foreach object $held {
  $object setDoNotTouch 0
}
puts $report [timing_line end]

# CHECKS
set end_cells [layout_cells]
set counts [dict create added 0 removed 0 moved 0 resized 0]
set swapped {}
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
    lappend swapped [list $name [lindex $entry 0] [lindex $end 0]]
  }
}
foreach entry $swapped {
  lassign $entry name from to
  if {[regsub {_ASAP7_75t_L$} $from {_ASAP7_75t_SL} twin] != 1 || $twin ne $to} {
    error "cell $name changed from $from to $to, which is not its SLVT twin"
  }
}
dict for {name count} $counts {
  puts $report "cells_$name $count"
}
close $report
if {[dict get $counts added] || [dict get $counts removed] || [dict get $counts moved]} {
  error "the swaps added, removed or moved cells: $counts"
}
set hold [worst_slack -min]
if {$hold < $eco_hold_floor} {
  error [format "hold WNS %.1f ps after the swaps is under the floor of %.1f ps" $hold $eco_hold_floor]
}
set list [open $out/eco_swaps.txt w]
foreach entry [lsort -index 0 -dictionary $swapped] {
  puts $list [join $entry " "]
}
close $list

write_stage route

# PARASITICS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/route.spef
