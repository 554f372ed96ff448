source flow/lib.tcl
source flow/$level/setup.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach lef [split $::env(IMAGE_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc fail {message} {
  puts "FAIL: $message"
  incr ::failures
}

proc pass {message} {
  puts "ok: $message"
}

proc um {value} {
  format %.3f [expr {$value / $::micron}]
}

proc layer_number {name} {
  [[ord::get_db_tech] findLayer $name] getRoutingLevel
}

proc signal_bterms {} {
  lmap bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set bterm
  }
}

# Edge and layer of a pin's first shape, as {edge layer}.
proc pin_side {bterm} {
  set die [[ord::get_db_block] getDieArea]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$box yMax] == [$die yMax]} { return [list north $layer] }
      if {[$box yMin] == [$die yMin]} { return [list south $layer] }
      if {[$box xMin] == [$die xMin]} { return [list west $layer] }
      if {[$box xMax] == [$die xMax]} { return [list east $layer] }
      return [list inside $layer]
    }
  }
  return [list unplaced none]
}

# ROUTING LAYERS
set top_signal [lindex [split $signal_layers -] 1]
set top_allowed [expr {$level eq "atb_tile" ? "M5" : "M7"}]
if {[layer_number $top_signal] > [layer_number $top_allowed]} {
  fail "the flow routes signals up to $top_signal, above $top_allowed"
} else {
  pass "signal routing layers $signal_layers"
}
set high_pins {}
foreach bterm [signal_bterms] {
  lassign [pin_side $bterm] side layer
  if {$layer ne "none" && [layer_number $layer] > [layer_number $top_allowed]} {
    lappend high_pins [$bterm getName]
  }
}
if {[llength $high_pins]} {
  fail "[llength $high_pins] signal pins above $top_allowed, such as [lindex $high_pins 0]"
}
# Signal wiring is read from the DEF's NETS section, because the database gives Tcl no way through a wire's
# shapes. Supply wiring stands in SPECIALNETS.
set high_nets {}
set def [open $::env(DEF)]
set section ""
while {[gets $def line] >= 0} {
  if {[regexp {^(NETS|SPECIALNETS|END) } $line -> word]} {
    set section [expr {$word eq "NETS" ? "nets" : ""}]
    continue
  }
  if {$section ne "nets"} continue
  regexp {^\s*-\s+(\S+)} $line -> net
  foreach {match layer} [regexp -all -inline {(?:ROUTED|FIXED|COVER|NEW)\s+(\w+)} $line] {
    if {[layer_number $layer] > [layer_number $top_allowed] && [lindex $high_nets end] ne $net} {
      lappend high_nets $net
    }
  }
}
close $def
if {[llength $high_nets]} {
  fail "[llength $high_nets] signal nets have wiring above $top_allowed, such as [lindex $high_nets 0]"
}

# SCAN
set plain_flops {}
set scan_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master]} {
    lappend plain_flops [$inst getName]
  } elseif {[string match SDFH* $master]} {
    incr scan_flops
  }
}
if {[llength $plain_flops]} {
  fail "[llength $plain_flops] flops are not scan flops, such as [lindex $plain_flops 0]"
} else {
  pass "all $scan_flops flops are scan flops"
}

# The next stage of a chain behind a net, through buffers and inverters: {flop INST}, {port NAME},
# {block INST PIN} for a scan input of a lower level, or an empty list.
proc chain_sink {net} {
  set front [list $net]
  set seen {}
  while {[llength $front]} {
    set front [lassign $front net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { return [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* [$master getName]] && $pin eq "SI"} { return [list flop $inst] }
      if {[$master isBlock] && [string match scan_in* $pin]} { return [list block $inst $pin] }
      if {[regexp {^(BUF|INV|HB)} [$master getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} { lappend front [$output getNet] }
        }
      }
    }
  }
  return {}
}

# This level's flops from a scan input to a scan output, and whether the chain passes through a lower level (whose
# own flops are counted by that level's check), or -1 where the chain ends elsewhere. A chain leaves a lower level
# at the scan output of the same index as the scan input that it entered.
proc chain_length {bterm} {
  set net [$bterm getNet]
  set length 0
  set lower 0
  while {1} {
    lassign [chain_sink $net] kind object pin
    switch -- $kind {
      flop {
        incr length
        if {$length > 100000} { return -1 }
        set net [[$object findITerm QN] getNet]
      }
      port { return [list $length $lower] }
      block {
        if {$lower || ![regexp {^scan_in\[(\d+)\]$} $pin -> bit]} { return -1 }
        set lower 1
        set net [[$object findITerm "scan_out\[$bit\]"] getNet]
      }
      default { return -1 }
    }
  }
}

set chained 0
set chains 0
set lower_chains 0
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]]} continue
  set result [chain_length $bterm]
  if {$result == -1} {
    fail "the chain from [$bterm getName] does not reach a scan output"
    continue
  }
  lassign $result length lower
  incr chained $length
  if {$lower} {
    incr lower_chains
    continue
  }
  incr chains
  if {$length > 300} {
    fail "the chain from [$bterm getName] holds $length flops, over 300"
  }
}
if {$chains == 0} {
  fail "no scan chain is stitched"
} elseif {$chained != $scan_flops} {
  fail "$chains chains and $lower_chains through a lower level hold $chained of the $scan_flops scan flops"
} else {
  pass "$chains chains and $lower_chains through a lower level hold all $scan_flops scan flops"
}

if {$level eq "atb_tile"} {
  # UTILIZATION
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
  set utilization [expr {100.0 * $area / ([$core dx] * [$core dy])}]
  if {abs($utilization - 58.0) > 2.0} {
    fail [format "utilization %.1f%% is not within 2 points of 58%%" $utilization]
  } else {
    pass [format "utilization %.1f%%" $utilization]
  }

  # OUTLINE
  set ratio [expr {double([$die dx]) / [$die dy]}]
  if {abs($ratio - 2.0) > 0.01} {
    fail [format "the outline is %s x %s um, %.3f:1 and not 2:1" [um [$die dx]] [um [$die dy]] $ratio]
  } else {
    pass "outline [um [$die dx]] x [um [$die dy]] um"
  }

  # PINS
  set misplaced {}
  foreach bterm [signal_bterms] {
    lassign [pin_side $bterm] side layer
    if {$side ne "north" || $layer ne "M5"} {
      lappend misplaced "[$bterm getName] ($side, $layer)"
    }
  }
  if {[llength $misplaced]} {
    fail "[llength $misplaced] signal pins are not on the north edge on M5: [lrange $misplaced 0 4]"
  } else {
    pass "[llength [signal_bterms]] signal pins on the north edge on M5"
  }
} else {
  # MACROS
  set tiles {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set orient [$inst getOrient]
    if {[string match fakeram* [$master getName]]} {
      if {$orient ni {R0 MY}} {
        fail "SRAM [$inst getName] stands in $orient, not R0 or MY"
      }
    } else {
      lappend tiles $inst
    }
  }
  set spine_bottom [$die yMin]
  set spine_top [$die yMax]
  set rows {}
  foreach tile $tiles {
    set box [$tile getBBox]
    if {[$box yMin] - [$core yMin] < [$core yMax] - [$box yMax]} {
      set expected R0
      set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
      dict lappend rows south $tile
    } else {
      set expected MX
      set spine_top [expr {min($spine_top, [$box yMin])}]
      dict lappend rows north $tile
    }
    if {[$tile getOrient] ne $expected} {
      fail "tile [$tile getName] stands in [$tile getOrient], not $expected facing the spine"
    }
  }
  pass "[llength $tiles] tiles checked for orientation"

  # CHANNELS
  set cells_in_channels 0
  foreach side [dict keys $rows] {
    set row [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} [dict get $rows $side]]
    foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
      set left [[$west getBBox] xMax]
      set right [[$east getBBox] xMin]
      set box [$west getBBox]
      if {$right - $left > 12 * $micron} {
        fail "the channel between [$west getName] and [$east getName] is [um [expr {$right - $left}]] um wide"
      }
      foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set cell [$inst getBBox]
        if {[$cell xMax] > $left && [$cell xMin] < $right && [$cell yMax] > [$box yMin] && [$cell yMin] < [$box yMax]} {
          incr cells_in_channels
        }
      }
    }
  }
  if {$cells_in_channels} {
    fail "$cells_in_channels cells stand in the channels between tiles"
  } else {
    pass "channels between tiles are at most 12 um and hold no cells"
  }

  # PINS
  set misplaced {}
  foreach bterm [signal_bterms] {
    set name [$bterm getName]
    lassign [pin_side $bterm] side layer
    if {[string match te_* $name]} {
      set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
      if {$side ne "west" || $layer ni {M4 M6} || [$box yMin] < $spine_bottom || [$box yMax] > $spine_top} {
        lappend misplaced "$name ($side, $layer)"
      }
    } elseif {$side ne "south" || $layer ne "M7"} {
      lappend misplaced "$name ($side, $layer)"
    }
  }
  if {[llength $misplaced]} {
    fail "[llength $misplaced] pins are off their edge: [lrange $misplaced 0 4]"
  } else {
    pass "te_* pins on the west edge of the spine, the others on the south edge on M7"
  }

  # M7 RESERVATION
  set m7 [$tech findLayer M7]
  set m7_x [[$block findTrackGrid $m7] getGridX]
  set blocked {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M7" \
        && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
      dict set blocked [expr {([$box xMin] + [$box xMax]) / 2}] 1
    }
  }
  set missing 0
  for {set index 0} {$index < [llength $m7_x]} {incr index 3} {
    if {![dict exists $blocked [lindex $m7_x $index]]} { incr missing }
  }
  if {$missing} {
    fail "$missing of every third M7 track have no blockage over the die"
  } else {
    pass "[dict size $blocked] M7 tracks, one in three, are blocked over the die"
  }
  # A strap must leave a chip wire on the track its minimum spacing.
  set reach [expr {[$m7 getWidth] / 2 + [$m7 getSpacing]}]
  set occupied 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M7"} continue
        foreach x [dict keys $blocked] {
          if {$x > [$wire xMin] - $reach && $x < [$wire xMax] + $reach} { incr occupied }
        }
      }
    }
  }
  if {$occupied} {
    fail "$occupied supply shapes on M7 come within spacing of a reserved track"
  }

  # SUPPLY LAYERS
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M9"} {
          fail "supply pin [$bterm getName] has a shape on [[$box getTechLayer] getName], not M9"
          break
        }
      }
    }
  }
}

if {$failures} {
  puts "check_floorplan $level: $failures failures"
  exit 1
}
puts "check_floorplan $level: passed"
