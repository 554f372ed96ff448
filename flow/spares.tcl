# Spare cells by ECO of a routed layout: islands of unused gates and scan flops go into free sites, so that a later
# change can be made in the metal layers alone. No cell of the start is moved, resized or removed, and the stage
# stops if one is. Each island holds the mix below with its own tie cells. Every gate input is on a tie net, so
# that its output is constant, and every gate output is open. A spare flop has D tied low and SE on the scan
# enable, is stitched into the nearest chain, and its clock pin joins an ungated register leaf of the built tree
# that arrives within the bound of the registers' mean at every corner. Spares are set dont_touch once their pins
# are joined; a later change clears that first.
#
# With SPARE_PLAN set, the stage writes its plan (free sites by region, each unit's register centroid, the
# ungated register leaves and their arrivals, and the islands) and stops before any change.
source flow/lib.tcl
source flow/$level/setup.tcl
source flow/$level/spares.tcl

read_corner_libraries $timing_corners
read_db $spare_start
set ::stage_parasitics $spare_start_parasitics
read_stage_parasitics
set ::clock_tree_built 1
read_constraints
read_stage_parasitics
set_dont_use $dont_use

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set plan_only [expr {[info exists ::env(SPARE_PLAN)] && $::env(SPARE_PLAN) ne ""}]
set plan [open $out/spare_plan.rpt w]
proc plan {args} {
  puts $::plan [join $args " "]
}

# THE ISLAND
# Kind, cell, count and the tie that its inputs take. The flops' D is tied low.
set spare_mix {
  flop  SDFHx1_ASAP7_75t_L     2 lo
  nand2 NAND2xp33_ASAP7_75t_L  2 lo
  nor2  NOR2xp33_ASAP7_75t_L   2 hi
  aoi22 AOI22xp33_ASAP7_75t_L  1 lo
  oai22 OAI22xp33_ASAP7_75t_L  1 hi
  xor2  XOR2xp5_ASAP7_75t_L    1 lo
  inv   INVx1_ASAP7_75t_L      2 lo
  buf2  BUFx2_ASAP7_75t_L      1 lo
  buf4  BUFx4_ASAP7_75t_L      1 lo
  tielo TIELOx1_ASAP7_75t_L    1 -
  tiehi TIEHIx1_ASAP7_75t_L    1 -
}
# Bound on a spare flop's clock arrival from the registers' mean, at every corner, in ps. Leaves are taken only
# within the bound less a margin for the load that the spares add.
set spare_arrival_bound 30.0
set spare_arrival_margin 5.0

proc um {value} {
  format %.2f [expr {double($value) / $::dbu}]
}
proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc manhattan {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# START CELLS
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

# REGISTERS
# The released registers, by unit, and the registers' mean clock arrival at each corner.
set registers {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend registers $inst
  }
}
proc arrival {iterm corner} {
  clock_arrival [sta::db_to_sta_pin $iterm] $corner
}
set register_mean {}
foreach corner $corner_names {
  set sum 0.0
  foreach inst $registers {
    set sum [expr {$sum + [arrival [$inst findITerm CLK] $corner]}]
  }
  dict set register_mean $corner [expr {$sum / [llength $registers]}]
  plan "register_mean $corner [format %.1f [dict get $register_mean $corner]] ps over [llength $registers] registers"
}

# The register that the port budgets count from, which must stay a released register
set reference_pin [dict get [dict create {*}$::outside] -reference_pin]
set reference_name [get_full_name $reference_pin]
plan "port_reference $reference_name"

# UNITS
# Each unit's registers, matched by instance name (brackets stand for themselves, and a pattern with a
# leading ! leaves registers out), and their
# centroid.
set unit_registers {}
foreach unit $spare_units {
  lassign $unit name patterns islands
  set members {}
  foreach inst $registers {
    set inst_name [string map {\\ {}} [$inst getName]]
    set matched 0
    foreach pattern [lmap pattern $patterns {string map {[ \\[ ] \\]} $pattern}] {
      if {[string index $pattern 0] eq "!"} {
        if {[string match [string range $pattern 1 end] $inst_name]} {
          set matched 0
          break
        }
      } elseif {[string match $pattern $inst_name]} {
        set matched 1
      }
    }
    if {$matched} {
      lappend members $inst
    }
  }
  if {![llength $members]} {
    error "unit $name: no register matches $patterns"
  }
  dict set unit_registers $name $members
  set xs [lmap inst $members {lindex [centre [$inst getBBox]] 0}]
  set ys [lmap inst $members {lindex [centre [$inst getBBox]] 1}]
  plan "unit $name registers [llength $members] centroid [um [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]]\
    [um [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]] islands $islands"
}

# FREE SITES
# Free runs of sites in each row, once fillers are out: the row less every other cell, blockage and keep-out.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set free {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend free [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [lindex [$row getOrigin] 0]]
}
proc cut {intervals x0 x1} {
  set result {}
  foreach interval $intervals {
    lassign $interval a b orient origin
    if {$x1 <= $a || $x0 >= $b} {
      lappend result $interval
      continue
    }
    if {$x0 > $a} {
      lappend result [list $a $x0 $orient $origin]
    }
    if {$x1 < $b} {
      lappend result [list $x1 $b $orient $origin]
    }
  }
  return $result
}
# Taken spans in each row, from every other cell, blockage and keep-out; the free runs are what they leave.
set row_bottom [tcl::mathfunc::min {*}[dict keys $free]]
set taken {}
proc occupy {x0 y0 x1 y1} {
  set first [expr {max(0, ($y0 - $::row_bottom) / $::row_height)}]
  set last [expr {($y1 - 1 - $::row_bottom) / $::row_height}]
  for {set row $first} {$row <= $last} {incr row} {
    dict lappend ::taken [expr {$::row_bottom + $row * $::row_height}] [list $x0 $x1]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  set box [$inst getBBox]
  occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
set keepouts [spare_keepouts]
foreach box $keepouts {
  occupy {*}$box
  plan "keepout [um [lindex $box 0]] [um [lindex $box 1]] [um [lindex $box 2]] [um [lindex $box 3]]"
}
dict for {y spans} $taken {
  if {![dict exists $free $y]} continue
  set runs {}
  foreach interval [dict get $free $y] {
    lassign $interval a b orient origin
    set at $a
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span x0 x1
      if {$x1 <= $at || $x0 >= $b} continue
      if {$x0 > $at} {
        lappend runs [list $at $x0 $orient $origin]
      }
      set at [expr {max($at, $x1)}]
    }
    if {$at < $b} {
      lappend runs [list $at $b $orient $origin]
    }
  }
  dict set free $y $runs
}

# Free area by region: the core in a grid of the level's region size
set core [$block getCoreArea]
set region [expr {round($spare_region * $dbu)}]
set free_area {}
dict for {y intervals} $free {
  foreach interval $intervals {
    lassign $interval a b
    set x $a
    while {$x < $b} {
      set column [expr {($x - [$core xMin]) / $region}]
      set end [expr {min($b, [$core xMin] + ($column + 1) * $region)}]
      dict incr free_area "$column [expr {($y - [$core yMin]) / $region}]" [expr {($end - $x) / $site_width}]
      set x $end
    }
  }
}
set site_area [expr {double($site_width) * $row_height / $dbu / $dbu}]
foreach key [lsort -dictionary [dict keys $free_area]] {
  lassign $key column line
  plan [format "free_region x %s-%s y %s-%s sites %d area_um2 %.1f" [um [expr {[$core xMin] + $column * $region}]] \
    [um [expr {[$core xMin] + ($column + 1) * $region}]] [um [expr {[$core yMin] + $line * $region}]] \
    [um [expr {[$core yMin] + ($line + 1) * $region}]] [dict get $free_area $key] \
    [expr {[dict get $free_area $key] * $site_area}]]
}

# CLOCK LEAVES
# A leaf is a clock net that reaches register clock pins. It is ungated when no clock gate stands between it and
# the clock port. Leaves that also clock a macro are left out, and so is the leaf of the port budgets' reference.
proc upstream_gated {net} {
  set seen {}
  while {$net ne "NULL" && ![dict exists $seen [$net getName]]} {
    dict set seen [$net getName] 1
    if {[llength [$net getBTerms]]} {
      return 0
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      error "clock net [$net getName] has no driver"
    }
    set master [[$driver getInst] getMaster]
    if {[string match ICG* [$master getName]]} {
      return 1
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
      error "clock net [$net getName] is driven by [$master getName]"
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 1
}
set leaves {}
set reference_leaf ""
foreach inst $registers {
  set net [[$inst findITerm CLK] getNet]
  dict set leaves [$net getName] 1
  if {[get_full_name [sta::db_to_sta_pin [$inst findITerm CLK]]] eq $reference_name} {
    set reference_leaf [$net getName]
  }
}
set ungated {}
foreach name [lsort -dictionary [dict keys $leaves]] {
  set net [$block findNet $name]
  set sinks {}
  set macro 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
      set macro 1
    } elseif {[string match SDFH* [$master getName]]} {
      lappend sinks $iterm
    }
  }
  set gated [upstream_gated $net]
  set times {}
  set near 1
  foreach corner $corner_names {
    set values [lmap iterm $sinks {arrival $iterm $corner}]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    dict set times $corner $mean
    if {abs($mean - [dict get $register_mean $corner]) > $spare_arrival_bound - $spare_arrival_margin} {
      set near 0
    }
  }
  set kind [expr {$gated ? "gated" : $macro ? "macro" : $name eq $reference_leaf ? "reference" : \
    !$near ? "far" : "ungated"}]
  plan "leaf $name $kind sinks [llength $sinks] [join [lmap corner $corner_names \
    {format "%s %.1f" $corner [dict get $times $corner]}] " "]"
  if {$kind eq "ungated"} {
    dict set ungated $name [list $sinks $times]
  }
}
if {![dict size $ungated]} {
  error "no ungated register leaf arrives within the bound"
}

# SCAN CHAINS
# Each chain traced from its scan input: its flops in order. A flop's chain and place are kept.
proc next_stage {net} {
  set front [list $net]
  set seen {}
  while {[llength $front]} {
    set front [lassign $front net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[string match SDFH* [$master getName]] && [[$iterm getMTerm] getName] eq "SI"} {
        return [list flop [$iterm getInst]]
      }
      if {[$master isBlock] && [string match scan_in* [[$iterm getMTerm] getName]]} {
        return [list block $iterm]
      }
      if {[regexp {^(BUF|INV|HB)} [$master getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal]} {
            lappend front [$output getNet]
          }
        }
      }
    }
  }
  return {}
}
set chain_of {}
set chain_length {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} continue
  set stage [next_stage [$bterm getNet]]
  set length 0
  while {[lindex $stage 0] eq "flop"} {
    set inst [lindex $stage 1]
    dict set chain_of [$inst getName] $chain
    incr length
    set stage [next_stage [[$inst findITerm QN] getNet]]
  }
  if {[lindex $stage 0] eq "block"} continue
  if {[lindex $stage 0] ne "port"} {
    error "chain $chain ends on no scan output"
  }
  dict set chain_length $chain $length
  plan "chain $chain flops $length"
}

# ISLANDS
# A unit with several islands has its registers split into that many groups along its longer side, and each
# island is placed for the centroid of its group: cells widest first, each at the free place nearest that point
# in one of two neighbouring rows. The pair of rows whose island lies nearest is taken.
set mix_cells {}
foreach {kind master count tie} $spare_mix {
  for {set i 0} {$i < $count} {incr i} {
    lappend mix_cells [list $kind[expr {$count > 1 ? $i : ""}] $master $tie]
  }
}
set mix_cells [lsort -decreasing -integer -command [list apply {{a b} {
  expr {[[[ord::get_db] findMaster [lindex $a 1]] getWidth] - [[[ord::get_db] findMaster [lindex $b 1]] getWidth]}
}}] $mix_cells]
set island_area 0.0
foreach cell $mix_cells {
  set master [[ord::get_db] findMaster [lindex $cell 1]]
  if {$master eq "NULL"} {
    error "no master [lindex $cell 1]"
  }
  set island_area [expr {$island_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
plan [format "island cells %d area_um2 %.3f" [llength $mix_cells] $island_area]

# The place in the free runs of one row nearest x for a cell of the given width: {cost x}, or {} if none fits.
proc fit_in_row {intervals x width} {
  set best {}
  foreach interval $intervals {
    lassign $interval a b orient origin
    set lo [expr {$origin + int(ceil(double($a - $origin) / $::site_width)) * $::site_width}]
    set hi [expr {$b - $width}]
    if {$hi < $lo} continue
    set want [expr {$origin + round(double($x - $width / 2 - $origin) / $::site_width) * $::site_width}]
    set at [expr {min(max($want, $lo), $lo + (($hi - $lo) / $::site_width) * $::site_width)}]
    set cost [expr {abs($at + $width / 2 - $x)}]
    if {![llength $best] || $cost < [lindex $best 0]} {
      set best [list $cost $at $orient]
    }
  }
  return $best
}

# The island for a target point in the rows starting at y and the one above: {cost {{cell y x orient} ...}}.
proc try_rows {y target} {
  set rows [list $y [expr {$y + $::row_height}]]
  foreach row $rows {
    if {![dict exists $::free $row]} {
      return {}
    }
  }
  set reach [expr {round($::spare_reach * $::dbu)}]
  set local [dict create]
  foreach row $rows {
    dict set local $row [lmap interval [dict get $::free $row] {
      expr {[lindex $interval 1] < [lindex $target 0] - $reach || [lindex $interval 0] > [lindex $target 0] + $reach ?
        [continue] : $interval}
    }]
  }
  set placed {}
  set cost 0
  foreach cell $::mix_cells {
    set width [[[ord::get_db] findMaster [lindex $cell 1]] getWidth]
    set best {}
    foreach row $rows {
      set fit [fit_in_row [dict get $local $row] [lindex $target 0] $width]
      if {![llength $fit]} continue
      set fit_cost [expr {[lindex $fit 0] + abs($row + $::row_height / 2 - [lindex $target 1])}]
      if {![llength $best] || $fit_cost < [lindex $best 0]} {
        set best [list $fit_cost $row [lindex $fit 1] [lindex $fit 2]]
      }
    }
    if {![llength $best]} {
      return {}
    }
    lassign $best fit_cost row x orient
    set cost [expr {max($cost, $fit_cost)}]
    dict set local $row [cut [dict get $local $row] $x [expr {$x + $width}]]
    lappend placed [list [lindex $cell 0] [lindex $cell 1] [lindex $cell 2] $row $x $orient]
  }
  return [list $cost $placed]
}

proc place_island {target} {
  set reach [expr {round($::spare_reach * $::dbu)}]
  set best {}
  foreach y [lsort -integer [dict keys $::free]] {
    if {abs($y - [lindex $target 1]) > $reach} continue
    set island [try_rows $y $target]
    if {![llength $island]} continue
    if {![llength $best] || [lindex $island 0] < [lindex $best 0]} {
      set best $island
    }
  }
  if {![llength $best]} {
    return {}
  }
  foreach cell [lindex $best 1] {
    lassign $cell kind master tie y x orient
    set width [[[ord::get_db] findMaster $master] getWidth]
    dict set ::free $y [cut [dict get $::free $y] $x [expr {$x + $width}]]
  }
  return $best
}

set islands {}
foreach unit $spare_units {
  lassign $unit name patterns count
  set members [dict get $unit_registers $name]
  set points [lmap inst $members {centre [$inst getBBox]}]
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set ordered [lsort -integer -index $axis $points]
  for {set i 0} {$i < $count} {incr i} {
    set group [lrange $ordered [expr {$i * [llength $ordered] / $count}] [expr {($i + 1) * [llength $ordered] / $count - 1}]]
    set target [list [expr {round([tcl::mathop::+ {*}[lmap p $group {lindex $p 0}]] / double([llength $group]))}] \
      [expr {round([tcl::mathop::+ {*}[lmap p $group {lindex $p 1}]] / double([llength $group]))}]]
    set island_name [expr {$count > 1 ? "$name$i" : $name}]
    set island [place_island $target]
    if {![llength $island]} {
      error "island $island_name: no room within $spare_reach um of [um [lindex $target 0]] [um [lindex $target 1]]"
    }
    set cells [lindex $island 1]
    set xs [lmap cell $cells {lindex $cell 4}]
    set ys [lmap cell $cells {lindex $cell 3}]
    set place [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
      [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2 + $row_height / 2}]]
    set distance [manhattan $place $target]
    if {$distance > $spare_reach * $dbu} {
      error "island $island_name stands [um $distance] um from its registers' centroid"
    }
    lappend islands [dict create name $island_name unit $name target $target place $place cells $cells \
      group [llength $group] distance $distance]
  }
}

# Each island's flops join the ungated leaf whose nearest sink is nearest the island, and its chain is the one of
# the nearest released flop whose chain can still grow.
set chain_added {}
foreach island_index [lsearch -all $islands *] {
  set island [lindex $islands $island_index]
  set place [dict get $island place]
  set best {}
  dict for {name entry} $ungated {
    foreach iterm [lindex $entry 0] {
      set distance [manhattan $place [centre [[$iterm getInst] getBBox]]]
      if {![llength $best] || $distance < [lindex $best 0]} {
        set best [list $distance $name]
      }
    }
  }
  dict set island leaf [lindex $best 1]
  dict set island leaf_distance [lindex $best 0]
  set best {}
  foreach inst $registers {
    if {![dict exists $chain_of [$inst getName]]} continue
    set chain [dict get $chain_of [$inst getName]]
    set added [expr {[dict exists $chain_added $chain] ? [dict get $chain_added $chain] : 0}]
    if {$added + 2 > $spare_chain_growth || [dict get $chain_length $chain] + $added + 2 > $spare_chain_limit} continue
    set distance [manhattan $place [centre [$inst getBBox]]]
    if {![llength $best] || $distance < [lindex $best 0]} {
      set best [list $distance $inst]
    }
  }
  if {![llength $best]} {
    error "island [dict get $island name]: no chain can take its flops"
  }
  set follower [lindex $best 1]
  set chain [dict get $chain_of [$follower getName]]
  dict incr chain_added $chain 2
  dict set island chain $chain
  dict set island follower [$follower getName]
  lset islands $island_index $island
  set leaf_times [lindex [dict get $ungated [dict get $island leaf]] 1]
  plan [format "island %s unit %s at %s %s target %s %s distance %s registers %d leaf %s (%s) leaf_distance %s\
    chain %d before %s" [dict get $island name] [dict get $island unit] [um [lindex $place 0]] [um [lindex $place 1]] \
    [um [lindex [dict get $island target] 0]] [um [lindex [dict get $island target] 1]] [um [dict get $island distance]] \
    [dict get $island group] [dict get $island leaf] [join [lmap corner $corner_names \
    {format "%s %.1f" $corner [dict get $leaf_times $corner]}] " "] [um [dict get $island leaf_distance]] $chain \
    [string map {\\ {}} [$follower getName]]]
}
dict for {chain added} $chain_added {
  plan "chain $chain grows by $added to [expr {[dict get $chain_length $chain] + $added}]"
}
set spare_count [expr {[llength $islands] * [llength $mix_cells]}]
plan "planned islands [llength $islands] cells_added $spare_count area_um2 [format %.1f [expr {[llength $islands] * $island_area}]]"
close $plan
if {$plan_only} {
  puts "spare plan written to $out/spare_plan.rpt"
  exit 0
}

# CHANGE
remove_fillers
global_route -start_incremental
set touched {}
set spares {}
proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    error "net $name exists"
  }
  dict set ::touched $name 1
  return $net
}
proc touch {net} {
  dict set ::touched [$net getName] 1
}

# The scan enable net nearest a place, among those that reach scan flops' SE pins
set enable_nets {}
foreach inst $registers {
  set iterm [$inst findITerm SE]
  dict lappend enable_nets [[$iterm getNet] getName] [centre [$inst getBBox]]
}
proc nearest_enable {place} {
  set best {}
  dict for {name points} $::enable_nets {
    foreach point $points {
      set distance [manhattan $place $point]
      if {![llength $best] || $distance < [lindex $best 0]} {
        set best [list $distance $name]
      }
    }
  }
  return [$::block findNet [lindex $best 1]]
}

set spare_list [open $out/spares.txt w]
foreach island $islands {
  set name [dict get $island name]
  set prefix spare_${name}_
  set lo [new_net ${prefix}lo]
  set hi [new_net ${prefix}hi]
  set insts {}
  foreach cell [dict get $island cells] {
    lassign $cell kind master tie y x orient
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $prefix$kind]
    if {$inst eq "NULL"} {
      error "cell $prefix$kind exists"
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set insts $kind $inst
    lappend spares $inst
    puts $spare_list "[$inst getName] $master $name [dict get $island unit]"
  }
  # Ties
  [[dict get $insts tielo] findITerm L] connect $lo
  [[dict get $insts tiehi] findITerm H] connect $hi
  # Gates: every input on the island's tie, every output open
  foreach cell [dict get $island cells] {
    lassign $cell kind master tie
    if {$kind eq "tielo" || $kind eq "tiehi" || [string match flop* $kind]} continue
    set inst [dict get $insts $kind]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect [expr {$tie eq "hi" ? $hi : $lo}]
      }
    }
  }
  # Flops: D low, SE on the scan enable, clock on the leaf, and both stitched ahead of the follower in its chain
  set leaf [$block findNet [dict get $island leaf]]
  touch $leaf
  set enable [nearest_enable [dict get $island place]]
  touch $enable
  set follower [$block findInst [dict get $island follower]]
  set follower_si [$follower findITerm SI]
  set previous [$follower_si getNet]
  touch $previous
  $follower_si disconnect
  foreach kind {flop0 flop1} {
    set inst [dict get $insts $kind]
    [$inst findITerm D] connect $lo
    [$inst findITerm SE] connect $enable
    [$inst findITerm CLK] connect $leaf
    [$inst findITerm SI] connect $previous
    set previous [new_net "[$inst getName]_scan"]
    [$inst findITerm QN] connect $previous
  }
  $follower_si connect $previous
}
close $spare_list
global_connect

# Spares are legalized with every start cell locked; none may move, since each stands on free sites.
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] ne "LOCKED"} {
    lappend locked [list $inst [$inst getPlacementStatus]]
    $inst setPlacementStatus LOCKED
  }
}
set planned_places [lmap inst $spares {$inst getLocation}]
detailed_placement
foreach entry $locked {
  [lindex $entry 0] setPlacementStatus [lindex $entry 1]
}
foreach inst $spares place $planned_places {
  if {[$inst getLocation] ne $place} {
    error "spare [$inst getName] moved in legalization from $place to [$inst getLocation]"
  }
}
foreach inst $spares {
  $inst setDoNotTouch 1
}
global_route -end_incremental

# ROUTE
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  incr rerouted
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
detailed_route -output_drc $out/spares_drc.rpt

# FILL
filler_placement $fillers
global_connect
check_placement

# COUNTS
# The stage stops if a start cell moved, changed or went.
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
set report [open $out/spares_summary.rpt w]
puts $report "islands [llength $islands]"
dict for {name count} $counts {
  puts $report "cells_$name $count"
}
puts $report "nets_rewired $rerouted"
close $report
if {[dict get $counts removed] || [dict get $counts moved] || [dict get $counts resized]} {
  error "start cells changed: $counts"
}
if {[dict get $counts added] != $spare_count} {
  error "[dict get $counts added] cells added, for $spare_count planned"
}

write_stage spares

# PARASITICS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/spares.spef
