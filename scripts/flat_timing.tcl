source scripts/flat_load.tcl

set modes [expr {[info exists ::env(MODES)] ? $::env(MODES) : "func shift"}]
set loop_margin [expr {[info exists ::env(LOOP_MARGIN)] ? $::env(LOOP_MARGIN) : 40.0}]
set lanes 16
set failures 0
file mkdir $checks
if {$corner_name eq "ss"} {
  file delete $checks/loop_report.rpt
}

proc verdict {name passed figure} {
  puts "FLAT TIMING [string toupper $::corner_name] $name [expr {$passed ? "PASS" : "FAIL"}]: $figure"
  if {!$passed} {
    incr ::failures
  }
}

# The layout may be rebuilt while the session runs, which mixes two versions of a netlist or its parasitics.
proc finish {} {
  set changed {}
  foreach file [dict keys $::stamps] {
    if {![file exists $file] || [file mtime $file] != [dict get $::stamps $file]} {
      lappend changed $file
    }
  }
  if {[llength $changed]} {
    verdict inputs 0 "[join $changed {, }] changed during the run"
  }
  set result [expr {$::failures ? "FAIL" : "PASS"}]
  puts "FLAT TIMING [string toupper $::corner_name] $result ($::failures failed)"
  exit [expr {$::failures ? 1 : 0}]
}

set stamps {}
foreach file [list $top_netlist $top_parasitics $tile_netlist $tile_parasitics constraints/atb_top.sdc] {
  if {![file exists $file]} {
    verdict inputs 0 "$file is missing"
    finish
  }
  dict set stamps $file [file mtime $file]
}

read_flat_netlists

proc count_under {endpoints} {
  set count 0
  foreach endpoint $endpoints {
    if {[lindex $endpoint 0] < $::loop_margin} {
      incr count
    }
  }
  return $count
}

# Linking from Liberty alone leaves every master without a timing view as an empty box. Only the physical
# cells may be among them.
link_design atb_top
set missing {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical] || [get_property $cell liberty_cell] ni {"" NULL}} continue
  set master [get_property $cell ref_name]
  if {![regexp {^(FILLER|TAPCELL|DECAP)} $master]} {
    dict incr missing $master
  }
}
verdict link [expr {[dict size $missing] == 0}] \
  "masters without a timing view: [expr {[dict size $missing] ? $missing : "none"}]"

set report [open $checks/flat_timing_$corner_name.rpt w]
puts $report "corner $corner_name"
puts $report "tiles [join $tiles {, }]"
dict for {file time} $stamps {
  puts $report "input $file [clock format $time -format {%Y-%m-%d %H:%M:%S}]"
}

foreach mode $modes {
  if {$mode ne [lindex $modes 0]} {
    link_design atb_top
  }
  constrain_flat $mode

  # PARASITICS
  # Unloaded repair buffers and abutting adder pins have no wire, so a few drivers stay unannotated. A file
  # that did not apply leaves thousands.
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
    verdict "$mode parasitics" 0 "the annotation report could not be read"
    continue
  }
  set loaded {}
  foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin ne "" && [get_nets -quiet -of_objects $pin] eq ""} continue
    if {$pin eq "" || [llength [get_pins -quiet -of_objects [get_nets -of_objects $pin]]] > 1} {
      lappend loaded $name
    }
  }
  set drivers [llength [get_nets -hierarchical *]]
  verdict "$mode parasitics" [expr {[llength $loaded] <= 0.01 * $drivers}] \
    "[llength $loaded] loaded drivers without parasitics ($unannotated in all) among $drivers nets"

  # SETUP AND HOLD
  set setup_wns [worst_slack -max]
  set setup_tns [total_negative_slack -max]
  set hold_wns [worst_slack -min]
  set hold_tns [total_negative_slack -min]
  verdict "$mode setup" [expr {$setup_wns >= 0}] [format "WNS %.1f ps, TNS %.1f ps" $setup_wns $setup_tns]
  verdict "$mode hold" [expr {$hold_wns >= 0}] [format "WNS %.1f ps, TNS %.1f ps" $hold_wns $hold_tns]

  puts $report "\nmode $mode"
  puts $report "unannotated_drivers $unannotated"
  puts $report "unannotated_loaded_drivers [llength $loaded] [lrange $loaded 0 4]"
  puts $report [format "setup_wns_ps %.1f" $setup_wns]
  puts $report [format "setup_tns_ps %.1f" $setup_tns]
  puts $report [format "hold_wns_ps %.1f" $hold_wns]
  puts $report [format "hold_tns_ps %.1f" $hold_tns]
  with_output_to_variable paths {
    report_checks -path_delay max -group_path_count 10 -format end
    report_checks -path_delay min -group_path_count 10 -format end
    report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout}
    report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout}
  }
  puts $report $paths

  # LOOP REGISTERS
  # A register closes on itself when the netlist leads from its own clock pin to one of its own data pins,
  # through every arc, whether timed or not. Every register of every lane is tried, so that a loop through a
  # register outside the groups below is found and judged as well. A loop that the timer does not time counts
  # as unconstrained.
  if {$corner_name ne "ss" || $mode ne "func"} continue
  set loop_checked 1

  # Recurrence registers, widths and groups
  set loop_groups {
    accumulator_q         {32 "accumulator significand"}
    exponent_q            {8 "running exponent"}
    accumulator_special_q {3 "special flags"}
  }

  set clock_pins {}
  foreach pin [all_registers -clock_pins] {
    dict set clock_pins [get_full_name $pin] 1
  }
  set data_pins {}
  foreach pin [all_registers -data_pins] {
    dict set data_pins [get_full_name $pin] 1
  }

  set endpoints {}
  set lane_registers {}
  set unreadable {}
  foreach cell [all_registers -cells] {
    set name [get_full_name $cell]
    if {![regexp {^(u_tile_\d+)/g_lane\[(\d+)\]\.u_lane\.([A-Za-z_][A-Za-z0-9_]*)} $name -> tile lane register]} {
      continue
    }
    if {$tile ni $tiles} continue
    dict incr lane_registers "$tile $lane"
    set clock {}
    set data {}
    foreach pin [get_pins -of_objects $cell] {
      set pin_name [get_full_name $pin]
      if {[dict exists $clock_pins $pin_name]} {
        lappend clock $pin
      } elseif {[dict exists $data_pins $pin_name]} {
        lappend data $pin
      }
    }
    if {[llength $clock] != 1 || ![llength $data]} {
      lappend unreadable $name
      continue
    }
    set clock_name [get_full_name $clock]
    foreach pin $data {
      set starts [lmap start [get_fanin -to $pin -startpoints_only -trace_arcs all] {get_full_name $start}]
      if {$clock_name ni $starts} continue
      set loop_paths [find_timing_paths -from $clock -to $pin -path_delay max]
      if {[llength $loop_paths]} {
        set slack [get_property $pin slack_max]
        set loop_slack [get_property [lindex $loop_paths 0] slack]
      } else {
        set slack untimed
        set loop_slack untimed
      }
      lappend endpoints [list $slack $tile $lane $register [get_full_name $pin] $pin $loop_slack $clock]
    }
  }

  # LOOP GROUPS
  set groups [dict keys $loop_groups]
  foreach endpoint $endpoints {
    set register [lindex $endpoint 3]
    if {$register ni $groups} {
      lappend groups $register
      dict set loop_groups $register [list 0 "other"]
    }
  }
  set lanes_expected [expr {[llength $tiles] * $lanes}]
  verdict "loop lanes" [expr {[dict size $lane_registers] == $lanes_expected && ![llength $unreadable]}] \
    "[dict size $lane_registers] of $lanes_expected lanes with registers, [llength $unreadable] registers without\
    one clock pin and a data pin"

  set counts {}
  foreach endpoint $endpoints {
    lassign $endpoint slack tile lane register
    dict incr counts "$tile $lane $register"
  }
  set short {}
  set empty {}
  foreach register $groups {
    lassign [dict get $loop_groups $register] width label
    if {![llength [lsearch -all -index 3 -exact $endpoints $register]]} {
      lappend empty $register
    }
    foreach key [lsort -dictionary [dict keys $lane_registers]] {
      set count [expr {[dict exists $counts "$key $register"] ? [dict get $counts "$key $register"] : 0}]
      if {$count < $width} {
        lappend short "$key $register $count of $width"
      }
    }
  }
  verdict "loop groups" [expr {![llength $empty] && ![llength $short]}] \
    "[llength $groups] groups, [llength $endpoints] endpoints, groups without an endpoint:\
    [expr {[llength $empty] ? [join $empty {, }] : "none"}], lanes short of a group: [llength $short]"

  set unconstrained {}
  set timed {}
  foreach endpoint $endpoints {
    set slack [lindex $endpoint 0]
    set loop_slack [lindex $endpoint 6]
    if {![string is double -strict $slack] || abs($slack) > 1e6 || ![string is double -strict $loop_slack]
        || abs($loop_slack) > 1e6} {
      lappend unconstrained [lindex $endpoint 4]
    } else {
      lappend timed $endpoint
    }
  }
  verdict "loop constrained" [expr {[llength $unconstrained] == 0}] \
    "[llength $unconstrained] endpoints without a finite slack or a timed loop path"

  set timed [lsort -real -index 0 $timed]
  set misses [count_under $timed]
  if {[llength $timed]} {
    set worst [lindex $timed 0]
    set worst_text [format "worst %.1f ps at %s" [lindex $worst 0] [lindex $worst 4]]
  } else {
    set worst_text "no timed endpoint"
  }
  verdict "loop margin" [expr {[llength $timed] && !$misses}] \
    [format "%s, %d endpoints under %.0f ps" $worst_text $misses $loop_margin]

  # LOOP REPORT
  set loop [open $checks/loop_report.rpt w]
  puts $loop "Loop registers of every lane, flat extracted timing of atb_top at $corner_name, mode $mode"
  puts $loop "A lane register is in the loop when the netlist leads from its clock pin to its own data pin."
  puts $loop "Lanes: g_lane\[*\].u_lane in [join $tiles {, }], [dict size $lane_registers] of $lanes_expected found"
  puts $loop [format "Requirement: slack of at least %.0f ps on every endpoint\n" $loop_margin]

  puts $loop "worst_ps is the endpoint's slack over all paths into it, loop_ps that of the worst path from the"
  puts $loop "register's own clock pin. The requirement holds the endpoint's slack.\n"
  puts $loop [format "%-24s %-22s %8s %9s %9s %9s %9s  %s" group register per_lane endpoints worst_ps loop_ps \
    under_req worst_endpoint]
  foreach register $groups {
    lassign [dict get $loop_groups $register] width label
    set members [lsearch -all -inline -index 3 -exact $timed $register]
    set under [count_under $members]
    set found [llength [lsearch -all -index 3 -exact $endpoints $register]]
    if {[llength $members]} {
      set first [lindex $members 0]
      set loop_slack [lindex [lsort -real -index 6 $members] 0 6]
      puts $loop [format "%-24s %-22s %8s %9d %9.1f %9.1f %9d  %s" $label $register \
        [expr {$width ? $width : "-"}] $found [lindex $first 0] $loop_slack $under [lindex $first 4]]
    } else {
      puts $loop [format "%-24s %-22s %8s %9d %9s %9s %9s  %s" $label $register $width $found - - - "none found"]
    }
  }
  set verdict_text [list [format "%s, %d endpoints in %d groups over %d lanes, %d under %.0f ps" $worst_text \
    [llength $endpoints] [llength $groups] [dict size $lane_registers] $misses $loop_margin]]
  foreach register $empty {
    lappend verdict_text "no endpoint in $register"
  }
  if {[llength $short]} {
    lappend verdict_text "[llength $short] lanes short of a group"
  }
  if {[llength $unconstrained]} {
    lappend verdict_text "[llength $unconstrained] endpoints unconstrained"
  }
  if {[dict size $lane_registers] != $lanes_expected || [llength $unreadable]} {
    lappend verdict_text "[dict size $lane_registers] of $lanes_expected lanes found"
    lappend verdict_text "[llength $unreadable] registers unread"
  }
  set loop_passed [expr {[llength $timed] && !$misses && ![llength $empty] && ![llength $short] \
    && ![llength $unconstrained] && [dict size $lane_registers] == $lanes_expected && ![llength $unreadable]}]
  puts $loop "\nLOOP MARGIN [expr {$loop_passed ? "PASS" : "FAIL"}]: [join $verdict_text {; }]"

  puts $loop "\nWorst of each tile"
  puts $loop [format "%-10s %9s %9s %9s  %s" tile endpoints worst_ps under_req worst_endpoint]
  foreach tile $tiles {
    set members [lsearch -all -inline -index 1 -exact $timed $tile]
    set under [count_under $members]
    if {[llength $members]} {
      set first [lindex $members 0]
      puts $loop [format "%-10s %9d %9.1f %9d  %s" $tile [llength $members] [lindex $first 0] $under \
        [lindex $first 4]]
    } else {
      puts $loop [format "%-10s %9d %9s %9s  %s" $tile 0 - - "none found"]
    }
  }

  puts $loop "\nWorst of each lane, by group (ps)"
  set header [format "%-10s %4s" tile lane]
  foreach register $groups {
    append header [format " %22s" $register]
  }
  puts $loop "$header [format {%9s  %s} worst_ps worst_register]"
  set seen {}
  foreach endpoint $timed {
    lassign $endpoint slack tile lane register
    if {![dict exists $seen "$tile $lane $register"]} {
      dict set seen "$tile $lane $register" $slack
    }
    if {![dict exists $seen "$tile $lane"]} {
      dict set seen "$tile $lane" [list $slack [lindex [split [lindex $endpoint 4] /] end-1]]
    }
  }
  foreach key [lsort -dictionary [dict keys $lane_registers]] {
    set line [format "%-10s %4d" {*}$key]
    foreach register $groups {
      if {[dict exists $seen "$key $register"]} {
        append line [format " %22.1f" [dict get $seen "$key $register"]]
      } else {
        append line [format " %22s" none]
      }
    }
    if {[dict exists $seen $key]} {
      lassign [dict get $seen $key] slack register
      append line [format " %9.1f  %s" $slack [regsub {^g_lane\[\d+\]\.u_lane\.} $register {}]]
    }
    puts $loop $line
  }

  if {[llength $short]} {
    puts $loop "\nLanes short of a group"
    foreach line $short {
      puts $loop $line
    }
  }

  foreach register $groups {
    set members [lsearch -all -inline -index 3 -exact $timed $register]
    if {![llength $members]} continue
    puts $loop "\nWorst path into $register"
    with_output_to_variable path {
      report_checks -path_delay max -to [lindex $members 0 5] -format full_clock_expanded -fields {slew cap fanout}
    }
    puts $loop $path
    set member [lindex [lsort -real -index 6 $members] 0]
    puts $loop "Worst path of $register from its own clock pin"
    with_output_to_variable path {
      report_checks -path_delay max -from [lindex $member 7] -to [lindex $member 5] -format full_clock_expanded \
        -fields {slew cap fanout}
    }
    puts $loop $path
  }

  puts $loop "Every endpoint, by slack"
  foreach endpoint $timed {
    puts $loop [format "%10.1f  %s" [lindex $endpoint 0] [lindex $endpoint 4]]
  }
  foreach name $unconstrained {
    puts $loop [format "%10s  %s" unconstrained $name]
  }
  close $loop
}
if {$corner_name eq "ss" && ![info exists loop_checked]} {
  verdict "loop report" 0 "the functional mode was not timed, so no loop report was written"
}
close $report
finish
