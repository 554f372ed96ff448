source flow/dropin/setup.tcl

read_dropin_lefs
set def [expr {[info exists ::env(DROPIN_DEF)] ? $::env(DROPIN_DEF) : "$out/dropin.def"}]
read_def $def

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set micron [$tech getDbUnitsPerMicron]
set failures 0

proc fail {message} {
  puts "FAIL: $message"
  incr ::failures
}

proc um {value} {
  format %.3f [expr {$value / double($::micron)}]
}

# BLOCK PLACEMENT
set inst [$block findInst u_block]
if {$inst eq "NULL" || [[$inst getMaster] getName] ne "atb_top"} {
  puts "FAIL: the drop-in has no instance u_block of atb_top"
  exit 1
}
lassign [$inst getLocation] x y
set block_dbu_x [expr {round($block_x * $micron)}]
set block_dbu_y [expr {round($block_y * $micron)}]
if {$x != $block_dbu_x || $y != $block_dbu_y || [$inst getOrient] ne "R0" || ![$inst isFixed]} {
  fail "u_block stands at ([um $x] [um $y]) [$inst getOrient] [$inst getPlacementStatus], not fixed at ($block_x $block_y) R0"
} else {
  puts "ok: u_block fixed at ($block_x $block_y) R0"
}

# ROUTER RESULTS
# The detailed router's report lists one entry for each violation; global routing stops on overflow, and its
# final report gives the congestion of each layer.
set drc $out/route_drc.rpt
if {![file exists $drc]} {
  fail "$drc is missing"
} elseif {[file size $drc] > 0} {
  set channel [open $drc]
  set violations [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
  fail "the detailed router left [expr {max($violations, 1)}] violations ($drc)"
} else {
  puts "ok: no detailed router violation"
}
set log $out/route.log
set congestion ""
if {[file exists $log]} {
  set channel [open $log]
  regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$} [read $channel] -> horizontal vertical congestion
  close $channel
}
if {$congestion eq ""} {
  fail "no final congestion report in $log"
} elseif {$congestion != 0} {
  fail "global routing left $congestion congested gcell edges"
} else {
  puts "ok: no global routing overflow"
}

# NETS
# Every net with two terminals or more is routed, and every reserved track carries a feedthrough from the
# die's south edge to its north edge.
set unrouted {}
foreach net [$block getNets] {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted]} {
  fail "[llength $unrouted] nets are not routed, such as [lindex $unrouted 0]"
}

set master [$inst getMaster]
set block_box [$inst getBBox]
set m7 [$tech findLayer M7]
set step [expr {$reserved_step * [$m7 getPitch]}]
set reserved {}
for {set track [expr {$x + 16}]} {$track < [$block_box xMax]} {incr track $step} {
  dict set reserved $track 0
}

# The block's shapes in chip coordinates, by layer: obstructions, and pins where a chip wire may enter them.
set obstructions {}
foreach box [$master getObstructions] {
  dict lappend obstructions [[$box getTechLayer] getName] \
    [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
}
set pins {}
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      dict lappend pins [[$box getTechLayer] getName] \
        [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
  }
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

proc inside {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 >= $bx0 && $ay0 >= $by0 && $ax1 <= $bx1 && $ay1 <= $by1}
}

# A wire shape inside the block's outline may only lie within a pin of its layer; elsewhere it must keep out
# of every obstruction.
set intrusions {}
proc check_shape {net layer box} {
  global obstructions pins block_box
  lassign $box x0 y0 x1 y1
  set inner [list [expr {max($x0, [$block_box xMin])}] [expr {max($y0, [$block_box yMin])}] \
    [expr {min($x1, [$block_box xMax])}] [expr {min($y1, [$block_box yMax])}]]
  lassign $inner x0 y0 x1 y1
  if {$x0 >= $x1 || $y0 >= $y1} return
  if {[dict exists $pins $layer]} {
    foreach pin [dict get $pins $layer] {
      if {[inside $inner $pin]} return
    }
  }
  if {![dict exists $obstructions $layer]} return
  foreach obstruction [dict get $obstructions $layer] {
    if {[overlaps $inner $obstruction]} {
      lappend ::intrusions "[$net getName] on $layer ([um $x0] [um $y0])"
      return
    }
  }
}

set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set shapes 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set crossing [string match cross_* [$net getName]]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      incr shapes
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        lassign [$shape getViaXY] via_x via_y
        foreach box [$via getBoxes] {
          set layer [$box getTechLayer]
          if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
          check_shape $net [$layer getName] [list [expr {$via_x + [$box xMin]}] [expr {$via_y + [$box yMin]}] \
            [expr {$via_x + [$box xMax]}] [expr {$via_y + [$box yMax]}]]
        }
        continue
      }
      set layer [[$shape getTechLayer] getName]
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      check_shape $net $layer $box
      # A feedthrough's M7 segment that spans the block's height marks its track as used.
      set centre [expr {([$shape xMin] + [$shape xMax]) / 2}]
      if {$crossing && $layer eq "M7" && [dict exists $reserved $centre]
          && [$shape yMin] <= [$block_box yMin] && [$shape yMax] >= [$block_box yMax]} {
        dict incr reserved $centre
      }
    }
  }
}
if {[llength $intrusions]} {
  fail "[llength $intrusions] chip wire shapes enter the block's obstructions, such as [lrange $intrusions 0 2]"
} else {
  puts "ok: none of $shapes chip wire shapes enters the block's obstructions"
}
set idle [lmap {track count} $reserved {if {$count} continue; um $track}]
if {[llength $idle]} {
  fail "[llength $idle] of [dict size $reserved] reserved tracks carry no feedthrough across the block, such as [lrange $idle 0 4]"
} else {
  puts "ok: all [dict size $reserved] reserved tracks carry a feedthrough across the block"
}

# SAMPLED PORTS
set sampled 0
foreach iterm [$inst getITerms] {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] > 1 && [$net getWire] ne "NULL"} {
    incr sampled
  }
}
if {$sampled != 2 * $samples_per_edge} {
  fail "$sampled block ports are routed to chip buffers, not [expr {2 * $samples_per_edge}]"
} else {
  puts "ok: $sampled block ports on the west and south edges routed to chip buffers"
}

if {$failures} {
  puts "dropin check: $failures failures"
  exit 1
}
puts "dropin check: passed"
