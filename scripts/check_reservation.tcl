source flow/lib.tcl
source flow/$level/setup.tcl

read_lefs
read_def $::env(DEF)

set block [ord::get_db_block]
set die [$block getDieArea]
set m7 [[ord::get_db_tech] findLayer M7]
set wire_width [$m7 getWidth]
set failures 0

proc fail {message} {
  puts "FAIL: $message"
  incr ::failures
}

proc um {value} {
  format %.3f [expr {$value / 1000.0}]
}

# RESERVED TRACKS
set grids [$block findTrackGrid $m7]
if {$grids eq "NULL" || [llength [$grids getGridX]] == 0} {
  puts "FAIL: the layout has no M7 tracks"
  exit 1
}
set tracks {}
set m7_x [$grids getGridX]
for {set index 0} {$index < [llength $m7_x]} {incr index 3} {
  lappend tracks [lindex $m7_x $index]
}

# SPACING RULE
# A block shape wider than the minimum needs more room from the chip's wire, so the rule is kept as the widths
# where the required spacing steps up.
set steps {}
set previous -1
for {set width $wire_width} {$width <= 4000} {incr width} {
  set spacing [$m7 getSpacing $width [$die dy]]
  if {$spacing != $previous} {
    lappend steps $width $spacing
    set previous $spacing
  }
}

proc spacing_for {width} {
  set found 0
  foreach {from spacing} $::steps {
    if {$width >= $from} { set found $spacing }
  }
  return $found
}

# The band of a track that a block shape of this width may not enter, as {low high}.
proc band {track width} {
  set reach [expr {$::wire_width / 2 + [spacing_for [expr {max($width, $::wire_width)}]]}]
  list [expr {$track - $reach}] [expr {$track + $reach}]
}

set reach_max [expr {$wire_width / 2 + [lindex $steps end]}]
set conflicts 0
set examples {}

proc check_shape {kind x_min y_min x_max y_max} {
  global tracks reach_max
  set width [expr {min($x_max - $x_min, $y_max - $y_min)}]
  set first [lsearch -sorted -integer -bisect $tracks [expr {$x_min - $reach_max}]]
  for {set index [expr {max($first, 0)}]} {$index < [llength $tracks]} {incr index} {
    set track [lindex $tracks $index]
    if {$track - $reach_max >= $x_max} break
    lassign [band $track $width] low high
    if {$x_max > $low && $x_min < $high} {
      incr ::conflicts
      if {[llength $::examples] < 5} {
        lappend ::examples "$kind ([um $x_min] [um $y_min]) ([um $x_max] [um $y_max]) at track [um $track]"
      }
      return
    }
  }
}

# The M7 boxes of each via, kept by name, since a few via kinds make up hundreds of thousands of vias.
set via_boxes {}
proc check_via {kind via x y} {
  set name [$via getName]
  if {![dict exists $::via_boxes $name]} {
    set boxes {}
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getName] eq "M7"} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    dict set ::via_boxes $name $boxes
  }
  foreach box [dict get $::via_boxes $name] {
    lassign $box x_min y_min x_max y_max
    check_shape $kind [expr {$x + $x_min}] [expr {$y + $y_min}] [expr {$x + $x_max}] [expr {$y + $y_max}]
  }
}

# SIGNAL WIRES
set counts [dict create wires 0 vias 0 supply 0 pins 0]
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        lassign [$shape getViaXY] x y
        check_via "via of [$net getName]" $via $x $y
        dict incr counts vias
      } elseif {[[$shape getTechLayer] getName] eq "M7"} {
        check_shape "wire of [$net getName]" [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        dict incr counts wires
      }
    }
  }
}

# SUPPLY WIRES
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        lassign [$box getViaXY] x y
        check_via "supply via of [$net getName]" $via $x $y
      } elseif {[[$box getTechLayer] getName] eq "M7"} {
        check_shape "supply wire of [$net getName]" [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        dict incr counts supply
      }
    }
  }
}

# PINS
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] eq "M7"} {
        check_shape "pin [$bterm getName]" [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        dict incr counts pins
      }
    }
  }
}

# MACROS
# No macro of the block draws on M7, and this check does not place a macro's shapes: one that does fails here
# rather than go unread.
set masters {}
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
dict for {name master} $masters {
  set shapes [concat [$master getObstructions] \
    {*}[lmap mterm [$master getMTerms] {concat {*}[lmap mpin [$mterm getMPins] {$mpin getGeometry}]}]]
  foreach box $shapes {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getName] eq "M7"} {
      fail "master $name has M7 shapes, which this check does not read"
      break
    }
  }
}

puts [format "read %d M7 wires, %d wire vias, %d supply wires and %d pins against %d reserved tracks" \
  [dict get $counts wires] [dict get $counts vias] [dict get $counts supply] [dict get $counts pins] [llength $tracks]]
if {[dict get $counts wires] == 0 || [dict get $counts pins] == 0} {
  fail "the DEF has no M7 wiring or no M7 pins, so it is not a routed top"
}
if {$conflicts} {
  fail "$conflicts M7 shapes in the DEF come within spacing of a reserved track, such as [join $examples {; }]"
} else {
  puts "ok: no M7 shape of the DEF comes within spacing of a reserved track"
}

# TRACKS FOR THE LAYOUT CHECK
set out [open $::env(TRACKS) w]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
puts $out "wire $wire_width"
foreach {from spacing} $steps {
  puts $out "spacing $from $spacing"
}
foreach track $tracks {
  puts $out "track $track"
}
close $out

if {$failures} {
  puts "check_reservation DEF: $failures failures"
  exit 1
}
puts "check_reservation DEF: passed"
