source flow/lib.tcl
source flow/$level/setup.tcl
source flow/$level/eco.tcl

read_corner_libraries $timing_corners
read_db $eco_start
set ::clock_tree_built 1
read_constraints
set_dont_use $dont_use

set block [ord::get_db_block]
set report [open $out/eco_summary.rpt w]

# Cells and their places before the change, to count what the steps add, remove and move.
proc layout_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
  }
  return $cells
}
set start_cells [layout_cells]
set saved [open $out/start_cells.tcl w]
puts $saved [list set start_cells $start_cells]
close $saved

remove_fillers
global_route -start_incremental

# PATCH
# The resynthesized cones of the changed roots come in as new cells. Their leaves are nets of the layout.
source $out/eco_patch.tcl

proc patch_net {kind name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    if {$kind eq "old"} {
      error "leaf net $name is not in the layout"
    }
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

set touched {}
set added {}
foreach entry $eco_cells {
  lassign $entry name master_name connections
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  lappend added $inst
  foreach connection $connections {
    lassign $connection pin kind net_name
    set net [patch_net $kind $net_name]
    [$inst findITerm $pin] connect $net
    dict set touched [$net getName] 1
  }
}

# Each new cell starts at the mean place of the old cone that it replaces, of the root nearest to it, and is
# legalized with every start cell locked.
foreach entry $eco_sites {
  lassign $entry name old_cells
  set xs {}
  set ys {}
  foreach old_name $old_cells {
    set old [$block findInst $old_name]
    if {$old eq "NULL"} {
      error "old cell $old_name is not in the layout"
    }
    set box [$old getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {![llength $xs]} {
    error "new cell $name has no old cone to stand in"
  }
  set inst [$block findInst $name]
  $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
    [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]
  $inst setPlacementStatus PLACED
}

# Each changed root leaves its old cone and is driven by the new one.
set released {}
set roots {}
foreach entry $eco_roots {
  lassign $entry inst_name pin kind net_name root
  set net [patch_net $kind $net_name]
  if {$inst_name eq ""} {
    set term [$block findBTerm $pin]
  } else {
    set term [[$block findInst $inst_name] findITerm $pin]
  }
  lappend roots $root
  set old [$term getNet]
  $term disconnect
  $term connect $net
  lappend released [$old getName]
  dict set touched [$old getName] 1
  dict set touched [$net getName] 1
}

# The plan names every register and output whose input changes, and the run stops on any other.
set unplanned [lsort [lmap name $roots {expr {$name in $eco_roots_planned ? [continue] : $name}}]]
set unchanged [lsort [lmap name $eco_roots_planned {expr {$name in $roots ? [continue] : $name}}]]
if {[llength $unplanned] || [llength $unchanged]} {
  error "changed roots differ from the plan: not planned {$unplanned}, planned but unchanged {$unchanged}"
}

# SWEEP
# Logic whose outputs no longer reach any pin is removed, back from each root's old net.
proc is_load_free {net} {
  if {[llength [$net getBTerms]]} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 0
    }
  }
  return 1
}

set swept {}
set work $released
while {[llength $work]} {
  set net [$block findNet [lindex $work 0]]
  set work [lrange $work 1 end]
  if {$net eq "NULL" || ![is_load_free $net]} continue
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL"} continue
  set master [$driver getMaster]
  if {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]} continue
  set outputs_free 1
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && ![is_load_free [$iterm getNet]]} {
      set outputs_free 0
    }
  }
  if {!$outputs_free} continue
  set inputs {}
  foreach iterm [$driver getITerms] {
    set input [$iterm getNet]
    if {$input ne "NULL" && [$iterm isInputSignal]} {
      lappend inputs [$input getName]
      dict set touched [$input getName] 1
    }
  }
  lappend swept [$driver getName]
  odb::dbInst_destroy $driver
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
  }
  lappend work {*}$inputs
}
foreach inst $added {
  if {[[$inst getMaster] isSequential]} {
    error "[$inst getName] is a new register, which this flow does not stitch into a scan chain"
  }
}
puts $report "cells_patched [llength $added]"
puts $report "cells_swept [llength $swept]"
set listing [open $out/eco_swept.txt w]
puts $listing [join [lsort -dictionary $swept] \n]
close $listing

# PLACEMENT OF THE NEW CELLS
# Legalization moves the new cells alone, since every start cell is locked.
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] ne "LOCKED"} {
    lappend locked [list $inst [$inst getPlacementStatus]]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach entry $locked {
  [lindex $entry 0] setPlacementStatus [lindex $entry 1]
}
global_route -end_incremental

# ROUTE
# Wires of every net whose pins changed are taken up, and the router connects them again.
set end_cells [layout_cells]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name] && [dict get $start_cells $name] eq [dict get $end_cells $name]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched [$net getName] 1
    }
  }
}
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  incr rerouted
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts $report "nets_rewired $rerouted"
detailed_route -output_drc $out/patch_drc.rpt
close $report

write_stage patch

# PARASITICS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/patch.spef
