set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "grt"}]
# DATABASE names another top's saved stage; the report is written beside it.
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "build/atb_top/$stage.odb"}]
set report_file [file rootname $database]_repeaters.rpt
if {![file exists $database]} {
  error "$database is missing"
}
read_db $database
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

# Repeater trees are judged by the span from the driver to the furthest sink and by the number of sinks.
set long_span 100.0
set wide_fanout 16

# SPINE GEOMETRY
set spine_bottom 0
set spine_top [[$block getDieArea] yMax]
set queries {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] getName] eq "atb_tile"} {
    if {[$inst getOrient] eq "R0"} {
      set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
    } else {
      set spine_top [expr {min($spine_top, [$box yMin])}]
    }
  } elseif {[regexp {^u_sram_query_(\d)\.} [$inst getName] -> column]} {
    dict set queries $column [lmap edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$edge / $micron}}]
  }
}
set spine_bottom [expr {$spine_bottom / $micron}]
set spine_top [expr {$spine_top / $micron}]
if {[lsort [dict keys $queries]] ne {0 1 2 3}} {
  error "query SRAMs found: [dict keys $queries]"
}

set regions {"west end" "strip S0" "strip N0" "spine 0-1" "strip S1" "strip N1" "centre" "strip S2" "strip N2" \
  "spine 2-3" "strip S3" "strip N3" "east end" "tile rows"}
proc region_of {x y} {
  if {$y < $::spine_bottom || $y > $::spine_top} {
    return "tile rows"
  }
  dict for {column box} $::queries {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1} {
      return [expr {$y < $y0 ? "strip S$column" : "strip N$column"}]
    }
  }
  set edges [lmap column {0 1 2 3} {lindex [dict get $::queries $column] 0}]
  set names {"west end" "spine 0-1" "centre" "spine 2-3"}
  foreach edge $edges name $names {
    if {$x < $edge} {
      return $name
    }
  }
  return "east end"
}

proc region_class {region} {
  regsub {^strip [SN]\d$} $region strips
}

# LABELS
proc clean {name} {
  string map {\\ {}} $name
}

proc unit_of {name {depth 1}} {
  set parts [split [clean $name] .]
  if {[llength $parts] < 2} {
    return glue
  }
  join [lrange $parts 0 [expr {min($depth, [llength $parts] - 1) - 1}]] .
}

proc is_repeater {inst} {
  regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]
}

proc origin_of {inst} {
  set name [$inst getName]
  set output [[$inst findITerm Y] getNet]
  if {[regexp {^(clkbuf|clock_)} $name] || ($output ne "NULL" && [$output getSigType] eq "CLOCK")} {
    return clock
  }
  switch -regexp -- $name {
    {^rebuffer} {return rebuffer}
    {^(remap|split|clone)} {return timing}
    {^hold} {return hold}
    {^(load_slew|max_length|wire)\d} {return design}
    {^(input|output)\d} {return ports}
    {^spare_} {return spare}
    {^eco_} {return eco}
    {^_\d+_$|\.} {return synthesis}
  }
  error "repeater of unknown origin: $name"
}

proc bterm_label {bterm} {
  switch -regexp -- [$bterm getName] {
    {^te_} {return stream}
    {^fab_} {return fabric}
    {^clk$} {return clock}
    {^rst_n$} {return reset}
    {^scan_} {return scan}
  }
  error "port without a label: [$bterm getName]"
}

proc iterm_label {iterm} {
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  set master [$inst getMaster]
  if {[$master getName] eq "atb_tile"} {
    switch -regexp -- $pin {
      {^bc_q} {return "tile query"}
      {^bc_} {return "tile broadcast"}
      {^dr_} {return "tile drain"}
      {^clk$} {return clock}
      {^rst_n$} {return reset}
      {^scan_} {return scan}
    }
    error "tile pin without a label: $pin"
  }
  if {[$master isBlock]} {
    if {$pin eq "clk"} {
      return clock
    }
    regexp {^u_sram_(\w+?)(?:_(\d))?\.} [clean [$inst getName]] -> kind column
    if {$kind eq "query"} {
      switch -glob -- $pin {
        wd_in* {return "query $column write"}
        rd_out* {return "query $column read"}
        default {return "query $column address"}
      }
    }
    return "$kind SRAM"
  }
  if {$pin in {SI SE}} {
    return scan
  }
  if {$pin eq "CLK" || [[$iterm getNet] getSigType] eq "CLOCK"} {
    return clock
  }
  unit_of [$inst getName]
}

proc location {object} {
  set valid 0
  if {[string match *dbITerm $object]} {
    lassign [$object getAvgXY] valid x y
  }
  if {!$valid} {
    set box [$object getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  list [expr {$x / $::micron}] [expr {$y / $::micron}]
}

# TREE WALK
# Buffers and inverters are walked through to the final sinks. Each repeater records the labels of the sinks
# that it serves, and each tree its driver, sinks and repeaters.
proc walk {net} {
  set labels {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      set output [[$inst findITerm Y] getNet]
      set served [expr {$output eq "NULL" ? {} : [walk $output]}]
      set ::served($inst) $served
      lappend ::tree_repeaters $inst
      set labels [concat $labels $served]
    } else {
      lappend labels [iterm_label $iterm]
      lappend ::tree_sinks [location $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend labels [bterm_label $bterm]
      lappend ::tree_sinks [location $bterm]
    }
  }
  lsort -unique $labels
}

proc group_of {driver sinks} {
  set units [lsort -unique [concat [list $driver] $sinks]]
  set writes [lsearch -all -inline -regexp $sinks {^query \d write$}]
  if {"clock" in $units} {
    return clock
  }
  if {$driver eq "scan" || [lsort -unique $sinks] eq "scan"} {
    return scan
  }
  if {[llength $writes] == 1} {
    return "write data, [lindex [lindex $writes 0] 0] [lindex [lindex $writes 0] 1]"
  }
  if {[llength $writes] > 1} {
    return "write data, shared trunk"
  }
  if {[regexp {^query \d read$} $driver]} {
    return "query read data"
  }
  set columns [lsearch -all -inline -glob $units g_column*]
  if {"tile broadcast" in $sinks || ($driver eq "u_prob_pipe" && [llength $columns])} {
    return "broadcast"
  }
  if {"tile drain" in $units || ([llength $columns] && "u_drain_ctrl" in $units)} {
    return "drain"
  }
  if {"stream" in $units} {
    return "stream port"
  }
  if {"fabric" in $units} {
    return "fabric port"
  }
  if {[lsearch -regexp $sinks {^query \d address$}] >= 0} {
    return "query address"
  }
  if {"reset" in $units} {
    return reset
  }
  if {[lsearch -glob $units "* SRAM"] >= 0} {
    return "spine SRAMs"
  }
  if {[llength $units] == 1} {
    return "inside $driver"
  }
  return "between units"
}

proc span_of {from sinks} {
  lassign $from x y
  set span 0.0
  foreach sink $sinks {
    lassign $sink sink_x sink_y
    set span [expr {max($span, abs($sink_x - $x) + abs($sink_y - $y))}]
  }
  return $span
}

proc cause_of {span fanout} {
  set long [expr {$span >= $::long_span}]
  set wide [expr {$fanout > $::wide_fanout}]
  if {$long && $wide} {
    return "distance and fan-out"
  }
  if {$long} {
    return distance
  }
  if {$wide} {
    return fan-out
  }
  return "short and narrow"
}

# TREES
set trees {}
set repeater_rows {}
set cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE"} {
    incr cells
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set driver $bterm
    }
  }
  if {$driver eq ""} continue
  if {[string match *dbITerm $driver]} {
    if {[is_repeater [$driver getInst]]} continue
    set driver_label [iterm_label $driver]
    set driver_name [clean [[$driver getInst] getName]]
  } else {
    set driver_label [bterm_label $driver]
    set driver_name [$driver getName]
  }
  set ::tree_repeaters {}
  set ::tree_sinks {}
  walk $net
  if {![llength $::tree_repeaters]} continue
  set span [span_of [location $driver] $::tree_sinks]
  set fanout [llength $::tree_sinks]
  set cause [cause_of $span $fanout]
  set bus [regsub -all {\[\d+\]} $driver_name {[*]}]
  foreach repeater $::tree_repeaters {
    set origin [origin_of $repeater]
    set group [group_of $driver_label $::served($repeater)]
    lassign [location $repeater] x y
    set region [region_of $x $y]
    lappend trees [list $group $origin $region $cause $bus $span $fanout]
    lappend repeater_rows [join [list [$repeater getName] $group $origin $region $bus] \t]
  }
  lappend tree_list [list $bus [llength $::tree_repeaters] $span $fanout]
}

# TALLIES
proc tally {records key_index value_index} {
  set counts {}
  foreach record $records {
    dict incr counts [lindex $record $key_index]\t[lindex $record $value_index]
  }
  return $counts
}

proc count {counts row column} {
  expr {[dict exists $counts $row\t$column] ? [dict get $counts $row\t$column] : 0}
}

proc ranked {records index} {
  set totals {}
  foreach record $records {
    dict incr totals [lindex $record $index]
  }
  lmap pair [lsort -integer -decreasing -index 1 [lmap {key value} $totals {list $key $value}]] {lindex $pair 0}
}

proc table {title first rows columns counts {width 9}} {
  set lines [list "" $title [string repeat - [string length $title]]]
  set header [format %-28s $first]
  foreach column $columns {
    append header [format " %${width}s" [string range $column 0 [expr {$width - 1}]]]
  }
  lappend lines "$header [format %${width}s total]"
  set sums [lrepeat [llength $columns] 0]
  foreach row $rows {
    set line [format %-28s $row]
    set total 0
    set index 0
    foreach column $columns {
      set value [count $counts $row $column]
      append line [format " %${width}d" $value]
      incr total $value
      lset sums $index [expr {[lindex $sums $index] + $value}]
      incr index
    }
    lappend lines "$line [format %${width}d $total]"
  }
  set line [format %-28s total]
  foreach sum $sums {
    append line [format " %${width}d" $sum]
  }
  lappend lines "$line [format %${width}d [tcl::mathop::+ 0 {*}$sums]]"
  return $lines
}

proc median {values} {
  set values [lsort -real $values]
  set length [llength $values]
  if {!$length} {
    return 0
  }
  expr {($length % 2) ? [lindex $values [expr {$length / 2}]] \
    : ([lindex $values [expr {$length / 2 - 1}]] + [lindex $values [expr {$length / 2}]]) / 2.0}
}

set repeaters [llength $trees]
set groups [ranked $trees 0]
set origins {rebuffer design timing hold ports clock spare eco synthesis}
set classes {"west end" strips "spine 0-1" centre "spine 2-3" "east end" "tile rows"}
set causes {distance "distance and fan-out" fan-out "short and narrow"}
set synthesized [llength [lsearch -all -index 1 $trees synthesis]]
set lines [list "repeaters of atb_top at stage $stage ($database)" "" \
  "cells $cells" "repeaters $repeaters" "repeaters_layout [expr {$repeaters - $synthesized}]" \
  "repeaters_synthesis $synthesized" "spine [format {%.2f to %.2f um} $spine_bottom $spine_top]"]

set by_class {}
foreach record $trees {
  lassign $record group origin region
  dict incr by_class $group\t[region_class $region]
}
lappend lines {*}[table "REPEATERS BY GROUP AND ORIGIN" group $groups $origins [tally $trees 0 1]]
lappend lines {*}[table "REPEATERS BY GROUP AND REGION" group $groups $classes $by_class]
set strips [lsearch -all -inline -glob $regions strip*]
lappend lines {*}[table "REPEATERS IN THE STRIPS BESIDE THE QUERY SRAMS" group $groups $strips [tally $trees 0 2] 8]
lappend lines {*}[table "REPEATERS BY REGION AND ORIGIN" region $regions $origins [tally $trees 2 1]]
lappend lines {*}[table "REPEATERS BY GROUP AND CAUSE (span >= $long_span um, sinks > $wide_fanout)" group \
  $groups $causes [tally $trees 0 3] 12]

# DRIVERS
set buses {}
foreach tree $tree_list {
  lassign $tree bus count span fanout
  dict lappend buses $bus [list $count $span $fanout]
}
set bus_rows {}
dict for {bus members} $buses {
  set total [tcl::mathop::+ {*}[lmap member $members {lindex $member 0}]]
  lappend bus_rows [list $bus [llength $members] $total [median [lmap member $members {lindex $member 1}]] \
    [median [lmap member $members {lindex $member 2}]]]
}
set title "DRIVERS WITH THE MOST REPEATERS (bits of a bus together)"
lappend lines "" $title [string repeat - [string length $title]]
lappend lines [format "%-52s %6s %9s %14s %13s" driver trees repeaters "median span um" "median sinks"]
foreach row [lrange [lsort -integer -decreasing -index 2 $bus_rows] 0 24] {
  lassign $row bus members total span fanout
  lappend lines [format "%-52s %6d %9d %14.1f %13.1f" [string range $bus 0 51] $members $total $span $fanout]
}

# UNITS
# Where the logic of each unit of the RTL stands, from the module prefix of its cells' names.
set unit_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE" || [is_repeater $inst] && [origin_of $inst] ne "synthesis"} continue
  lassign [location $inst] x y
  dict lappend unit_cells [unit_of [$inst getName] 2] [list $x $y [region_class [region_of $x $y]]]
}
set title "UNITS (cells by module prefix, repair cells left out)"
lappend lines "" $title [string repeat - [string length $title]]
set header [format "%-34s %6s %16s %16s" unit cells "centre x, y um" "x 10-90% um"]
foreach class $classes {
  append header [format " %9s" [string range $class 0 8]]
}
lappend lines $header
foreach unit [lsort -dictionary [dict keys $unit_cells]] {
  set points [dict get $unit_cells $unit]
  set xs [lsort -real [lmap point $points {lindex $point 0}]]
  set ys [lmap point $points {lindex $point 1}]
  set size [llength $points]
  set line [format "%-34s %6d %7.1f, %6.1f %7.1f-%7.1f" $unit $size [expr {[tcl::mathop::+ {*}$xs] / $size}] \
    [expr {[tcl::mathop::+ {*}$ys] / $size}] [lindex $xs [expr {$size / 10}]] [lindex $xs [expr {9 * $size / 10}]]]
  set shares {}
  foreach point $points {
    dict incr shares [lindex $point 2]
  }
  foreach class $classes {
    set share [expr {[dict exists $shares $class] ? [dict get $shares $class] : 0}]
    append line [format " %8.0f%%" [expr {100.0 * $share / $size}]]
  }
  lappend lines $line
}

set channel [open $report_file w]
puts $channel [join $lines \n]
close $channel
puts "REPEATERS $repeaters of $cells cells, report in $report_file"

# Each repeater with its group, origin, region and driving bus, for joining with other reports by instance
set channel [open [file rootname $database]_repeaters.tsv w]
puts $channel [join {instance group origin region driver} \t]
puts $channel [join $repeater_rows \n]
close $channel
