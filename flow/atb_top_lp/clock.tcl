set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# SRAM CLOCKS
# The SRAM clock pins leave the clock net while the tree is built, and are hung on it again below, ahead of the
# registers that write them.
set sram_clocks {}
foreach sram [names [get_cells -filter "ref_name =~ fakeram*"]] {
  set iterm [[$block findInst $sram] findITerm clk]
  lappend sram_clocks $iterm
  $iterm disconnect
}

# TRUNK
# The root stands at the spine centre. Two half-trunk buffers feed one buffer for each column, which stands in
# the spine between the clock pins of the column's two tiles. The tiles' clock pins and every other sink go to
# the nearest column, and the tree is built below the columns. The tree builder keeps the trunk buffers and
# balances the tiles by the insertion delay of their timing views.
set spine_bottom 0
set spine_top [[$block getDieArea] yMax]
set column_x {}
foreach tile [names [get_cells -filter "ref_name == atb_tile"]] {
  set inst [$block findInst $tile]
  if {[$inst getOrient] eq "R0"} {
    set spine_bottom [expr {max($spine_bottom, [[$inst getBBox] yMax])}]
  } else {
    set spine_top [expr {min($spine_top, [[$inst getBBox] yMin])}]
  }
  set pin [[$inst findITerm clk] getBBox]
  lappend column_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
}
set column_x [lsort -unique -integer $column_x]
set spine_y [expr {($spine_bottom + $spine_top) / 2}]

proc add_clock_buffer {name master x y input loads} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
  if {$input ne ""} {
    [$inst findITerm A] connect $input
  }
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  foreach load $loads {
    $load disconnect
    $load connect $output
  }
  return $output
}

set clock_net [$block findNet clk]
set sinks [lmap iterm [$clock_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]

# The root is legalized first, and the half-trunk buffers stand at equal distances from where it lands.
set west_x [expr {([lindex $column_x 0] + [lindex $column_x 1]) / 2}]
set east_x [expr {([lindex $column_x 2] + [lindex $column_x 3]) / 2}]
set root [add_clock_buffer clock_root $trunk_buffer [expr {($west_x + $east_x) / 2}] $spine_y $clock_net {}]
detailed_placement
set root_box [[$block findInst clock_root] getBBox]
set root_x [expr {([$root_box xMin] + [$root_box xMax]) / 2}]
set west_x [expr {$root_x - ($east_x - $west_x) / 2}]
set east_x [expr {$root_x + ($east_x - $west_x) / 2}]
set columns {}
foreach x $column_x {
  dict set columns $x {}
}
foreach sink $sinks {
  set box [$sink getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set nearest [lindex [lsort -integer -command [list apply {{x a b} {expr {abs($a - $x) - abs($b - $x)}}} $x] $column_x] 0]
  dict lappend columns $nearest $sink
}
foreach half {west east} half_x [list $west_x $east_x] pair [list [lrange $column_x 0 1] [lrange $column_x 2 3]] {
  set half_net [add_clock_buffer clock_$half $trunk_buffer $half_x $spine_y $root {}]
  foreach x $pair {
    set index [lsearch $column_x $x]
    add_clock_buffer clock_column_$index $trunk_buffer $x $spine_y $half_net [dict get $columns $x]
  }
}
global_connect
detailed_placement
foreach name {clock_root clock_west clock_east clock_column_0 clock_column_1 clock_column_2 clock_column_3} {
  set_dont_touch [get_cells $name]
}

# TREE
build_clock_tree $clock_skew -root_buf $clock_root -buf_list $clock_buffers {*}$clock_tree_options
repair_clock_nets
detailed_placement

# LATENCY
# The chip balances its clock to the block's insertion delay, which the tree builder does not aim at. The trunk's
# root buffers (the tree builder's and the trunk's) may take other sizes once the tree stands, which moves every
# sink alike.
foreach {name size} $root_sizes {
  unset_dont_touch [get_cells $name]
  replace_cell [get_cells $name] $size
  set_dont_touch [get_cells $name]
}
detailed_placement

# SRAM BRANCHES
# Each SRAM clock pin gets a buffer of its own beside it, fed from the tree net near it that leads the registers'
# mean arrival by the least that meets the clock lead at the fast corner, where the 50 ps of input hold binds. The
# candidates are tried from the latest, and each choice is timed.
estimate_parasitics -placement
set_propagated_clock [all_clocks]
set registers [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == CLK"]
foreach corner $corner_names {
  set times [lmap pin $registers {clock_arrival $pin $corner}]
  set mean($corner) [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

set taps {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set output [[$inst findITerm Y] getNet]
  if {$output ne "NULL" && [$output getSigType] eq "CLOCK"} {
    lappend taps $inst
  }
}

foreach iterm $sram_clocks {
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set name [[$iterm getInst] getName]
  set buffer_name "[string map {. _} [regsub {\.u_macro$} $name {}]]_clock"
  set candidates {}
  foreach tap $taps {
    lassign [$tap getLocation] x y
    if {abs($x - $pin_x) + abs($y - $pin_y) > $sram_tap_reach * $micron} continue
    set lead [expr {$mean(ff) - [clock_arrival [get_pins [$tap getName]/Y] ff]}]
    if {$lead >= $sram_lead_floor} {
      lappend candidates [list $lead $tap]
    }
  }
  add_clock_buffer $buffer_name $sram_buffer $pin_x $pin_y "" [list $iterm]
  set buffer [$block findInst $buffer_name]
  set placed 0
  set best {}
  foreach candidate [lsort -real -index 0 $candidates] {
    set tap [lindex $candidate 1]
    set tap_net [[$tap findITerm Y] getNet]
    if {[[$buffer findITerm A] getNet] ne "NULL"} {
      [$buffer findITerm A] disconnect
    }
    [$buffer findITerm A] connect $tap_net
    estimate_parasitics -placement
    set pin [get_pins $name/clk]
    set lead_ff [expr {$mean(ff) - [clock_arrival $pin ff]}]
    if {$best eq "" || $lead_ff > [lindex $best 0]} {
      set best [list $lead_ff $tap_net]
    }
    if {$lead_ff >= $sram_lead} {
      set placed 1
      break
    }
  }
  # Where no net within reach gives the full lead, the SRAM takes the net that leads most, if that still meets
  # the specification's floor.
  if {!$placed && $best ne "" && [lindex $best 0] >= $sram_lead_floor} {
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect [lindex $best 1]
    estimate_parasitics -placement
    set placed 1
  }
  if {!$placed} {
    error "no tree net within $sram_tap_reach um of $name leads the registers by $sram_lead_floor ps at FF"
  }
  set pin [get_pins $name/clk]
  set lead_ff [expr {$mean(ff) - [clock_arrival $pin ff]}]
  set lead_ss [expr {$mean(ss) - [clock_arrival $pin ss]}]
  puts [format "SRAM clock %s on %s: lead %.1f ps at FF, %.1f at SS" $name [[[$buffer findITerm A] getNet] getName] \
    $lead_ff $lead_ss]
}
global_connect
detailed_placement

# CAPTURE BRANCHES
# Each input of the stream and fabric ports is captured with a hold budget that counts from the reference
# register's early arrival to the capture register's late one, so 5% OCV of the whole insertion delay, the
# uncertainty and the flop's hold are to be met by delay on the input's own net, which the workload moves about
# twice a cycle (run breakdown-1). The registers that capture these inputs, and the delay lines behind them that
# the settings name, take their clock from leaf buffers of their own, fed from the tree net whose arrival puts
# them the settings' lead ahead of the registers' mean at the fast corner. The hold then falls to the registers
# after them, whose nets switch at most once a cycle.
proc capture_registers {ports} {
  set found {}
  set nets [lmap port $ports {[ord::get_db_block] findNet [get_full_name $port]}]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D"} {
        dict set found [$inst getName] 1
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return [dict keys $found]
}

set early_names {}
if {[llength $early_capture_ports]} {
  set early_names [capture_registers [get_ports $early_capture_ports -filter "direction == input"]]
}
foreach pattern $early_delay_lines {
  foreach cell [get_cells $pattern -filter "ref_name =~ SDFH*"] {
    lappend early_names [get_full_name $cell]
  }
}
set early_names [lsort -unique $early_names]
if {[llength $early_capture_ports] && ![llength $early_names]} {
  error "no capture register found"
}

# Clusters by place, in squares of the settings' side
set clusters {}
foreach name $early_names {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  set key [expr {int($x / ($early_cluster_side * $micron))}],[expr {int($y / ($early_cluster_side * $micron))}]
  dict lappend clusters $key $inst
}
# A square with more registers than a leaf takes is cut into runs along its rows.
set leaf_clusters {}
dict for {key members} $clusters {
  set members [lsort -command {apply {{a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    expr {$ay != $by ? ($ay < $by ? -1 : 1) : ($ax < $bx ? -1 : ($ax > $bx ? 1 : 0))}
  }}} $members]
  set part 0
  for {set first 0} {$first < [llength $members]} {incr first $early_leaf_sinks} {
    dict set leaf_clusters $key.$part [lrange $members $first [expr {$first + $early_leaf_sinks - 1}]]
    incr part
  }
}
set clusters $leaf_clusters

# Tree nets and their arrival at the fast corner, at the driver
estimate_parasitics -placement
set tree_nets {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} continue
  if {[string match *_capture_* [$inst getName]] || [string match u_sram_* [$inst getName]]} continue
  lassign [$inst getLocation] x y
  lappend tree_nets [list $output $x $y [clock_arrival [get_pins [$inst getName]/Y] ff]]
}

set index 0
set moved 0
dict for {key members} $clusters {
  set xs [lmap inst $members {lindex [$inst getLocation] 0}]
  set ys [lmap inst $members {lindex [$inst getLocation] 1}]
  set cx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set cy [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set name clock_capture_$index
  incr index
  set loads [lmap inst $members {$inst findITerm CLK}]
  set output [add_clock_buffer $name $capture_buffer $cx $cy "" $loads]
  set buffer [$block findInst $name]
  set pins [lmap inst $members {get_pins [$inst getName]/CLK}]
  # The nearest tree nets within reach, tried from the one whose arrival is nearest the aim
  set aim [expr {$mean(ff) - $early_lead}]
  set candidates {}
  foreach entry $tree_nets {
    lassign $entry net x y arrival
    set distance [expr {(abs($x - $cx) + abs($y - $cy)) / double($micron)}]
    if {$distance > $capture_tap_reach} continue
    lappend candidates [list [expr {abs($arrival + $capture_stage_ps - $aim)}] $net]
  }
  if {![llength $candidates]} {
    error "no tree net within $capture_tap_reach um of capture cluster $key"
  }
  set best {}
  foreach candidate [lrange [lsort -real -index 0 $candidates] 0 3] {
    set net [lindex $candidate 1]
    if {[[$buffer findITerm A] getNet] ne "NULL"} {
      [$buffer findITerm A] disconnect
    }
    [$buffer findITerm A] connect $net
    estimate_parasitics -placement
    set times [lmap pin $pins {clock_arrival $pin ff}]
    set arrival [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    if {$best eq "" || abs($arrival - $aim) < [lindex $best 0]} {
      set best [list [expr {abs($arrival - $aim)}] $net $arrival]
    }
  }
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect [lindex $best 1]
  incr moved [llength $members]
  puts [format "capture cluster %s: %d registers on %s, %.1f ps at FF (aim %.1f)" $key [llength $members] \
    [[lindex $best 1] getName] [lindex $best 2] $aim]
}
puts "capture registers moved to their own leaves: $moved in $index clusters"
global_connect
detailed_placement
