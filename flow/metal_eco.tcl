# Metal-only change of a routed layout with spares. The level's flow/LEVEL/metal_eco.tcl moves pins of spare cells
# (and the data inputs of the released registers that the change feeds) from their ties and nets onto released nets
# and new ones. No cell is added, removed, moved or resized, and the stage stops if one is. The wires of every net
# whose pins change are taken up, and the layout is written as it stands to metal_edit.def, from which
# flow/metal_route.tcl routes those nets alone.
source flow/lib.tcl
source flow/$level/setup.tcl

read_libraries
read_db $::env(METAL_START)/route.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc layout_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}
set start_cells [layout_cells]

# REWIRING
# New nets are named metal_*. A spare's dont_touch, set when its island was placed, is cleared before its pins move.
set changed_nets {}
set moved_pins {}

proc pin_net {instance pin} {
  set inst [[ord::get_db_block] findInst $instance]
  if {$inst eq "NULL"} {
    error "no instance $instance"
  }
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "$instance/$pin is not connected"
  }
  return [$net getName]
}

proc rewire {instance pin net_name} {
  set block [ord::get_db_block]
  set inst [$block findInst $instance]
  if {$inst eq "NULL"} {
    error "no instance $instance"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "no pin $pin on $instance"
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    if {![string match metal_* $net_name]} {
      error "no net $net_name"
    }
    set net [odb::dbNet_create $block $net_name]
    $net setSigType SIGNAL
  }
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {[$old isDoNotTouch]} {
      $old setDoNotTouch 0
    }
    dict set ::changed_nets [$old getName] 1
    $iterm disconnect
  }
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
  }
  $iterm connect $net
  dict set ::changed_nets $net_name 1
  lappend ::moved_pins [list $instance $pin [expr {$old eq "NULL" ? "-" : [$old getName]}] $net_name]
}

source flow/$level/metal_eco.tcl

# CHECKS
# Every changed net keeps one driver, and the cells are the start's, each in its place.
set report [open $out/metal_eco.rpt w]
foreach entry $moved_pins {
  puts $report [format "pin %-40s %-4s from %-32s to %s" {*}$entry]
}
dict for {name flag} $changed_nets {
  set net [$block findNet $name]
  set drivers 0
  set loads 0
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
    set box [[$iterm getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr drivers
    }
  }
  if {$drivers != 1} {
    error "net $name has $drivers drivers"
  }
  set half_perimeter [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] \
    - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  puts $report [format "net %-40s loads %2d  half-perimeter %6.2f um" $name $loads $half_perimeter]
}
set end_cells [layout_cells]
if {$end_cells ne $start_cells} {
  error "the cells differ from the start's"
}
puts $report "cells unchanged: [dict size $end_cells]"
puts $report "nets changed: [dict size $changed_nets]"
close $report

# The changed nets are routed anew, whole.
set names [open $out/metal_nets.txt w]
dict for {name flag} $changed_nets {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts $names $name
}
close $names
write_db $out/metal_edit.odb
write_def $out/metal_edit.def
