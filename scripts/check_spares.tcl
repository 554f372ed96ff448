# The spare cells of one routed level, read from its DEF and extracted parasitics, against the specification's
# island: every island holds the mix, all LVT, with its own TIELO and TIEHI; every gate input is on one of the
# island's ties and no gate output has a load; every spare flop has D on the island's low tie and SE on the scan
# enable, stands in a chain from a scan input to a scan output of at most 300 flops, and its clock pin is on an
# ungated register leaf (no clock gate above it, no macro on it) that arrives within 30 ps of the registers' mean
# at the slow and the fast corner. Each island stands within the plan's reach of the centroid of the unit's
# registers that it serves (those nearer to it than to the unit's other islands), and each unit has its planned
# islands. The port budgets' reference register is a released one, shift and functional hold at the fast corner
# are met on every sink of each joined leaf, and the tile stays within 58% utilization.
#
# A layout that a metal-only change has used spares of lists them in USED_SPARES. A listed gate takes its inputs
# off the ties (an input may stay on its island's tie) and drives a load; a listed flop takes D off the low tie
# and keeps its scan enable, chain and clock leaf. Every spare not listed is held to the rules above, and the
# floors count the spares as placed.
#
# It writes the spare map (instance, cell, island, place, unit served, clock leaf and its arrivals, chain and
# place in it, used or free) to SPARE_MAP, with what is free in each island and unit, and ends with SPARE CHECK
# PASS or FAIL.
source flow/lib.tcl
source flow/$level/setup.tcl
source flow/$level/spares.tcl
set def_file $::env(DEF)
set spef_file $::env(SPEF)
set map_file $::env(SPARE_MAP)

set failures 0
proc fail {message} {
  incr ::failures
  puts "FAIL: $message"
}
proc pass {message} {
  puts "ok: $message"
}

# The three corners that sign-off times, each with the same extracted parasitics
read_corner_libraries {SS TT FF}
read_def $def_file
set ::stage_parasitics $spef_file
read_stage_parasitics
set ::clock_tree_built 1
read_constraints
read_stage_parasitics

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  format %.2f [expr {double($value) / $::dbu}]
}
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc manhattan {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}
proc arrival {iterm corner} {
  clock_arrival [sta::db_to_sta_pin $iterm] $corner
}

# THE ISLANDS
# Spares are named spare_ISLAND_KIND. The mix is counted by the cell's function, and each must be LVT.
set required {
  {SDFHx1_ASAP7_75t_L}      2
  {NAND2*_ASAP7_75t_L}      2
  {NOR2*_ASAP7_75t_L}       2
  {AOI22*_ASAP7_75t_L}      1
  {OAI22*_ASAP7_75t_L}      1
  {XOR2*_ASAP7_75t_L}       1
  {INV*_ASAP7_75t_L}        2
  {BUFx2_ASAP7_75t_L}       1
  {BUFx4_ASAP7_75t_L}       1
  {TIELO*_ASAP7_75t_L}      1
  {TIEHI*_ASAP7_75t_L}      1
}
set islands {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\w+?)_(flop\d|nand2\d|nor2\d|aoi22|oai22|xor2|inv\d|buf2|buf4|tielo|tiehi)$} [$inst getName] -> island kind]} {
    dict set islands $island $kind $inst
  } elseif {[string match spare_* [$inst getName]]} {
    fail "cell [$inst getName] is named as a spare but is of no island's kind"
  }
}
if {![dict size $islands]} {
  fail "no spare cell in $def_file"
}
dict for {island cells} $islands {
  foreach {pattern count} $required {
    set found [llength [lmap inst [dict values $cells] {
      expr {[string match $pattern [[$inst getMaster] getName]] ? $inst : [continue]}
    }]]
    if {$found < $count} {
      fail "island $island has $found of the $count cells $pattern"
    }
  }
}

# USED SPARES
set used {}
if {[info exists ::env(USED_SPARES)]} {
  foreach name $::env(USED_SPARES) {
    if {![regexp {^spare_(\w+?)_(\w+)$} $name -> island kind] || ![dict exists $islands $island $kind]} {
      fail "$name is listed as a used spare but is no spare cell"
      continue
    }
    dict set used $name 1
  }
}

# TIES AND OUTPUTS
proc tie_net {cells kind pin} {
  if {![dict exists $cells $kind]} {
    return ""
  }
  set net [[[dict get $cells $kind] findITerm $pin] getNet]
  return [expr {$net eq "NULL" ? "" : [$net getName]}]
}
set untied 0
set loaded 0
dict for {island cells} $islands {
  set lo [tie_net $cells tielo L]
  set hi [tie_net $cells tiehi H]
  if {$lo eq "" || $hi eq ""} {
    fail "island $island has no tie net of its own"
    continue
  }
  dict for {kind inst} $cells {
    if {$kind in {tielo tiehi}} continue
    if {[dict exists $used [$inst getName]]} {
      set inputs 0
      set loads 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal] && $pin ni {CLK SE SI}} {
          if {$net eq "NULL"} {
            fail "used spare [$inst getName]/$pin is on no net"
          } elseif {[$net getName] ni [list $lo $hi]} {
            incr inputs
          } elseif {[string match flop* $kind]} {
            fail "used spare flop [$inst getName]/D is still on a tie"
          }
        } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
          incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        }
      }
      if {!$inputs || !$loads} {
        fail "[$inst getName] is listed as used but has $inputs inputs off its ties and $loads loads"
        incr untied
      }
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isInputSignal] && [string match flop* $kind]} {
        if {$pin eq "D" && ($net eq "NULL" || [$net getName] ne $lo)} {
          fail "[$inst getName]/D is not on its island's low tie"
          incr untied
        }
      } elseif {[$iterm isInputSignal]} {
        if {$net eq "NULL" || [$net getName] ni [list $lo $hi]} {
          fail "[$inst getName]/$pin is not on a tie of its island"
          incr untied
        }
      } elseif {[$iterm isOutputSignal] && $net ne "NULL" && ![string match flop* $kind]} {
        set others [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        if {$others > 0} {
          fail "[$inst getName]/$pin drives [$net getName], which has $others other pins"
          incr loaded
        }
      }
    }
  }
  # A tie drives its own island's cells only.
  foreach name [list $lo $hi] {
    foreach iterm [[$block findNet $name] getITerms] {
      if {![string match spare_${island}_* [[$iterm getInst] getName]]} {
        fail "tie net $name reaches [[$iterm getInst] getName], outside island $island"
      }
    }
  }
}
if {!$untied && !$loaded} {
  pass "[dict size $islands] islands: every free gate input on its island's tie, every free gate output open"
}
if {[dict size $used]} {
  pass "[dict size $used] used spares, each with inputs off its ties and a load: [join [dict keys $used]]"
}

# SCAN ENABLE
# The enable's nets: from the port through buffers
set enable_nets {}
set front [list [[$block findBTerm scan_en] getNet]]
while {[llength $front]} {
  set front [lassign $front net]
  if {[dict exists $enable_nets [$net getName]]} continue
  dict set enable_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend front [$output getNet]
        }
      }
    }
  }
}

# CHAINS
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
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} continue
  set stage [next_stage [$bterm getNet]]
  set members {}
  while {[lindex $stage 0] eq "flop"} {
    set inst [lindex $stage 1]
    if {[dict exists $chain_of [$inst getName]]} {
      fail "chain $chain runs into a loop at [$inst getName]"
      break
    }
    lappend members $inst
    dict set chain_of [$inst getName] [list $chain [llength $members]]
    set stage [next_stage [[$inst findITerm QN] getNet]]
  }
  if {[lindex $stage 0] eq "block"} continue
  if {[lindex $stage 0] ne "port"} {
    fail "chain $chain from [$bterm getName] reaches no scan output"
  } elseif {[llength $members] > 300} {
    fail "chain $chain holds [llength $members] flops, over 300"
  }
}

# CLOCK LEAVES
set registers [lmap inst [$block getInsts] {expr {[string match SDFH* [[$inst getMaster] getName]] ? $inst : [continue]}}]
set mean {}
set register_times {}
foreach corner $corner_names {
  set times [lmap inst $registers {arrival [$inst findITerm CLK] $corner}]
  dict set mean $corner [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  dict set register_times $corner $times
}
proc leaf_kind {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      return "a macro's clock net"
    }
  }
  set seen {}
  while {![dict exists $seen [$net getName]]} {
    dict set seen [$net getName] 1
    if {[llength [$net getBTerms]]} {
      return ungated
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return "undriven"
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match ICG* $master]} {
      return "gated by [[$driver getInst] getName]"
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
      return "driven by $master"
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} {
      return "undriven"
    }
  }
  return "a loop"
}

# The port budgets count from a released register near the registers' mean clock arrival: the one that the
# constraints name as PORT_REFERENCE on a layout with spares. It must not be a spare, and it must stand within
# 5 ps of the mean at every corner. The register nearest the mean, spares counted, is shown beside it.
set reference [get_full_name [dict get [dict create {*}$::outside] -reference_pin]]
if {[regexp {(^|/)spare_} $reference]} {
  fail "the constraints count the port budgets from the spare flop $reference"
} elseif {![info exists ::env(PORT_REFERENCE)] || $reference ne [get_full_name [get_pins $::env(PORT_REFERENCE)]]} {
  fail "the constraints count the port budgets from $reference, not from a register named as PORT_REFERENCE"
} else {
  set index [lsearch -exact [lmap inst $registers {get_full_name [sta::db_to_sta_pin [$inst findITerm CLK]]}] \
    $reference]
  foreach corner $corner_names {
    set off [expr {[lindex [dict get $register_times $corner] $index] - [dict get $mean $corner]}]
    set best ""
    foreach inst $registers time [dict get $register_times $corner] {
      set gap [expr {abs($time - [dict get $mean $corner])}]
      if {$best eq "" || $gap < [lindex $best 0]} {
        set best [list $gap [string map {\\ {}} [$inst getName]]]
      }
    }
    set text [format "at %s the port budgets count from %s, a released register %+.2f ps from the mean (nearest\
      register: %s, %.2f ps)" $corner $reference $off [lindex $best 1] [lindex $best 0]]
    if {abs($off) > 5.0} {
      fail "$text, over 5 ps"
    } else {
      pass $text
    }
  }
}

# UNITS
# Each unit's islands are named after it, with a number where it has several. As the plan has it, a unit's
# registers are split along its longer side into as many equal groups as it has islands, and island N serves
# group N.
set unit_of {}
set island_distance {}
set unit_near {}
set free_count {}
foreach unit $spare_units {
  lassign $unit name patterns count
  set names [expr {$count > 1 ? [lmap i [lsearch -all [lrepeat $count x] x] {string cat $name $i}] : [list $name]}]
  set members {}
  foreach inst $registers {
    if {[string match spare_* [$inst getName]]} continue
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
      lappend members [centre $inst]
    }
  }
  if {![llength $members]} {
    fail "unit $name: no register matches $patterns"
    continue
  }
  set xs [lmap p $members {lindex $p 0}]
  set ys [lmap p $members {lindex $p 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set ordered [lsort -integer -index $axis $members]
  set gates 0
  set flops 0
  set near 0
  foreach island $names index [lsearch -all $names *] {
    if {![dict exists $islands $island]} {
      fail "unit $name has no island $island"
      continue
    }
    dict set unit_of $island $name
    set group [lrange $ordered [expr {$index * [llength $ordered] / $count}] \
      [expr {($index + 1) * [llength $ordered] / $count - 1}]]
    set centroid [list [expr {[tcl::mathop::+ {*}[lmap p $group {lindex $p 0}]] / [llength $group]}] \
      [expr {[tcl::mathop::+ {*}[lmap p $group {lindex $p 1}]] / [llength $group]}]]
    set points [lmap inst [dict values [dict get $islands $island]] {centre $inst}]
    set place [list [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 0}]] / [llength $points]}] \
      [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 1}]] / [llength $points]}]]
    set distance [manhattan $place $centroid]
    dict set island_distance $island [um $distance]
    if {$distance > $spare_reach * $dbu} {
      fail "island $island stands [um $distance] um from the centroid of the [llength $group] registers it serves,\
        over $spare_reach"
      continue
    }
    incr near
    dict for {kind inst} [dict get $islands $island] {
      set state [expr {[dict exists $used [$inst getName]] ? "used" : "free"}]
      if {[string match flop* $kind]} {
        incr flops
        dict incr free_count "$name flops $state"
      } elseif {$kind ni {tielo tiehi}} {
        incr gates
        dict incr free_count "$name gates $state"
      }
    }
  }
  dict set unit_near $name [list $gates $flops]
  puts [format "unit %s: %d of %d islands, %d spare gates and %d spare flops, within %.0f um of the registers they\
    serve" $name $near $count $gates $flops $spare_reach]
  if {[dict size $used]} {
    set counts [lmap key {"gates used" "flops used" "gates free" "flops free"} {
      expr {[dict exists $free_count "$name $key"] ? [dict get $free_count "$name $key"] : 0}
    }]
    puts [format "used in unit %s: %d gates and %d flops; free: %d gates and %d flops" $name {*}$counts]
  }
}
# The specification's floor: at the top, at least 24 islands, and spares for a change of 40 gates and 8 flops
# near the stream interface, the status word, the fabric decoder and the drain sequencer; in the tile, one island
# for every four of its 16 lanes.
set floors [dict get {
  atb_top  {islands 24 units {stream {40 8} status {40 8} fabric {40 8} drain {40 8}}}
  atb_tile {islands 4 units {lane {44 8}}}
} $level]
if {[dict size $islands] < [dict get $floors islands]} {
  fail "[dict size $islands] islands, under the [dict get $floors islands] of the specification"
}
dict for {name floor} [dict get $floors units] {
  lassign $floor least_gates least_flops
  if {![dict exists $unit_near $name] || [lindex [dict get $unit_near $name] 0] < $least_gates ||
      [lindex [dict get $unit_near $name] 1] < $least_flops} {
    fail "unit $name has spares for fewer than $least_gates gates and $least_flops flops within reach"
  }
}
dict for {island cells} $islands {
  if {![dict exists $unit_of $island]} {
    fail "island $island serves no unit of the plan"
  }
}

# SPARE FLOPS AND THE MAP
set map [open $map_file w]
puts $map "# Spare cells of $level, written by scripts/check_spares.tcl from $def_file"
puts $map [format "%-28s %-22s %-10s %9s %9s %-8s %8s %-34s %8s %8s %8s %-8s %s" instance cell island x_um y_um \
  unit reach_um clock_leaf ss_ps tt_ps ff_ps chain use]
set leaves {}
set flop_faults 0
dict for {island cells} $islands {
  dict for {kind inst} $cells {
    set master [[$inst getMaster] getName]
    lassign [centre $inst] x y
    set unit [expr {[dict exists $unit_of $island] ? [dict get $unit_of $island] : "-"}]
    set leaf -
    set times {- - -}
    set chain -
    if {[string match flop* $kind]} {
      set clock [[$inst findITerm CLK] getNet]
      set enable [[$inst findITerm SE] getNet]
      if {$enable eq "NULL" || ![dict exists $enable_nets [$enable getName]]} {
        fail "[$inst getName]/SE is not on the scan enable"
        incr flop_faults
      }
      if {![dict exists $chain_of [$inst getName]]} {
        fail "[$inst getName] is in no chain from a scan input to a scan output"
        incr flop_faults
      } else {
        set chain [join [dict get $chain_of [$inst getName]] :]
      }
      if {$clock eq "NULL"} {
        fail "[$inst getName]/CLK is on no net"
        incr flop_faults
      } else {
        set leaf [$clock getName]
        dict set leaves $leaf 1
        set kind_of_leaf [leaf_kind $clock]
        if {$kind_of_leaf ne "ungated"} {
          fail "[$inst getName]/CLK is on $leaf, $kind_of_leaf"
          incr flop_faults
        }
        set times {}
        foreach corner $corner_names {
          set time [arrival [$inst findITerm CLK] $corner]
          lappend times [format %.1f $time]
          if {abs($time - [dict get $mean $corner]) > 30.0} {
            fail [format "%s/CLK arrives at %.1f ps at %s, %.1f ps from the registers' mean" [$inst getName] $time \
              $corner [expr {$time - [dict get $mean $corner]}]]
            incr flop_faults
          }
        }
      }
    }
    set reach [expr {[dict exists $island_distance $island] ? [dict get $island_distance $island] : "-"}]
    set use [expr {[dict exists $used [$inst getName]] ? "used" : ($kind in {tielo tiehi} ? "tie" : "free")}]
    puts $map [format "%-28s %-22s %-10s %9s %9s %-8s %8s %-34s %8s %8s %8s %-8s %s" [$inst getName] $master $island \
      [um $x] [um $y] $unit $reach $leaf {*}$times $chain $use]
  }
}
close $map
if {!$flop_faults} {
  pass [format "every spare flop is chained, on the scan enable and on an ungated register leaf within 30 ps of the\
    mean (ss %.1f, ff %.1f ps)" [dict get $mean ss] [dict get $mean ff]]
}

# HOLD ON THE JOINED LEAVES
# Every register on a leaf that a spare joined, at the fast corner, in both modes
set sinks {}
foreach name [dict keys $leaves] {
  foreach iterm [[$block findNet $name] getITerms] {
    if {[$iterm isInputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      lappend sinks [$iterm getInst]
    }
  }
}
proc sink_hold {sinks} {
  set worst ""
  foreach inst $sinks {
    foreach pin {D SI} {
      set slack [get_property [sta::db_to_sta_pin [$inst findITerm $pin]] slack_min]
      if {$slack eq "" || $slack > 1e20} continue
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}
set func_hold [sink_hold $sinks]
in_shift_mode {set shift_hold [sink_hold $sinks]}
foreach mode {func shift} worst [list $func_hold $shift_hold] {
  if {$worst eq ""} {
    fail "no hold check on the [llength $sinks] sinks of the joined leaves in $mode mode"
  } elseif {$worst < 0} {
    fail [format "hold on the sinks of the joined leaves in %s mode: %.1f ps" $mode $worst]
  } else {
    pass [format "hold on the %d sinks of the %d joined leaves in %s mode: worst %.1f ps" [llength $sinks] \
      [dict size $leaves] $mode $worst]
  }
}

# UTILIZATION
if {$level eq "atb_tile"} {
  set area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set core [$block getCoreArea]
  set utilization [expr {100.0 * $area / ([$core dx] * [$core dy])}]
  if {$utilization > 58.0} {
    fail [format "utilization %.2f%% with the spares and their hold cells is over 58%%" $utilization]
  } else {
    pass [format "utilization %.2f%% with the spares and their hold cells" $utilization]
  }
}

if {$failures} {
  puts "SPARE CHECK FAIL: $failures failures in $level"
  exit 1
}
puts "SPARE CHECK PASS: [dict size $islands] islands in $level"
