source flow/lib.tcl

set corner_name [string tolower $corner]
set modes [expr {[info exists ::env(MODES)] ? $::env(MODES) : "func shift"}]
set loop_margin [expr {[info exists ::env(LOOP_MARGIN)] ? $::env(LOOP_MARGIN) : 40.0}]
set checks build/checks
set top_netlist build/atb_top/route.v
set top_parasitics build/atb_top/route.spef
set tile_netlist build/atb_tile/route.v
set tile_parasitics build/atb_tile/route.spef
set tiles {u_tile_0 u_tile_1 u_tile_2 u_tile_3 u_tile_4 u_tile_5 u_tile_6 u_tile_7}
set lanes 16
set loop_width 32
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

# LIBRARIES AND NETLISTS
foreach lib [concat [cell_libs LVT $corner] [cell_libs SLVT $corner]] {
  read_liberty $lib
}
foreach macro {fakeram7_256x256 fakeram_256x64 fakeram7_256x32} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_verilog $tile_netlist
read_verilog $top_netlist

proc read_parasitics {} {
  read_spef $::top_parasitics
  foreach tile $::tiles {
    read_spef -path $tile $::tile_parasitics
  }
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
  read_parasitics
  set ::clock_tree_built 1
  set ::SIGNOFF_MODE $mode
  read_sdc constraints/atb_top.sdc
  set_propagated_clock [all_clocks]
  # The loads that the constraints set reach the timer only once the parasitics are read again.
  read_parasitics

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

  # ACCUMULATE LOOP
  # Every bit of every lane's accumulator is an endpoint of the loop, which closes in one cycle.
  if {$corner_name ne "ss" || $mode ne "func"} continue
  set endpoints {}
  foreach tile $tiles {
    foreach cell [get_cells $tile/* -filter "ref_name =~ SDFH*"] {
      set name [get_full_name $cell]
      if {![regexp {^u_tile_(\d+)/g_lane\[(\d+)\]\.u_lane\.accumulator_q\[(\d+)\]} $name -> index lane bit]} continue
      set pin [get_pins -of_objects $cell -filter "name == D"]
      lappend endpoints [list [get_property $pin slack_max] $index $lane $bit [get_full_name $pin] $pin]
    }
  }
  set expected [expr {[llength $tiles] * $lanes * $loop_width}]
  verdict "loop endpoints" [expr {[llength $endpoints] == $expected}] "[llength $endpoints] of $expected found"
  set unconstrained {}
  foreach endpoint $endpoints {
    set slack [lindex $endpoint 0]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
      lappend unconstrained [lindex $endpoint 4]
    }
  }
  verdict "loop constrained" [expr {[llength $unconstrained] == 0}] \
    "[llength $unconstrained] endpoints without a finite slack"
  if {[llength $unconstrained] || ![llength $endpoints]} continue

  set endpoints [lsort -real -index 0 $endpoints]
  set worst [lindex $endpoints 0]
  set misses 0
  foreach endpoint $endpoints {
    if {[lindex $endpoint 0] < $loop_margin} {
      incr misses
    }
  }
  verdict "loop margin" [expr {$misses == 0}] [format "worst %.1f ps at %s, %d endpoints under %.0f ps" \
    [lindex $worst 0] [lindex $worst 4] $misses $loop_margin]

  set loop [open $checks/loop_report.rpt w]
  puts $loop "Accumulate loop slack, flat extracted timing of atb_top at $corner_name, mode $mode"
  puts $loop "Endpoints: D of g_lane\[*\].u_lane.accumulator_q\[*\] in [join $tiles {, }]"
  puts $loop [format "Requirement: slack of at least %.0f ps on every endpoint\n" $loop_margin]
  puts $loop [format "%-10s %9s %12s %10s  %s" tile endpoints worst_ps under_req worst_endpoint]
  foreach tile $tiles {
    set index [string range $tile end end]
    set members [lsearch -all -inline -index 1 -exact $endpoints $index]
    set under 0
    foreach endpoint $members {
      if {[lindex $endpoint 0] < $loop_margin} {
        incr under
      }
    }
    set first [lindex $members 0]
    puts $loop [format "%-10s %9d %12.1f %10d  %s" $tile [llength $members] [lindex $first 0] $under \
      [lindex $first 4]]
  }
  puts $loop [format "%-10s %9d %12.1f %10d  %s" overall [llength $endpoints] [lindex $worst 0] $misses \
    [lindex $worst 4]]
  puts $loop [format "\nLOOP MARGIN %s: worst %.1f ps, requirement %.0f ps" \
    [expr {$misses ? "FAIL" : "PASS"}] [lindex $worst 0] $loop_margin]

  puts $loop "\nWorst bit of each lane"
  puts $loop [format "%-10s %5s %12s %4s" tile lane worst_ps bit]
  set seen {}
  foreach endpoint $endpoints {
    lassign $endpoint slack index lane bit
    if {[dict exists $seen $index,$lane]} continue
    dict set seen $index,$lane [list $slack $bit]
  }
  foreach key [lsort -dictionary [dict keys $seen]] {
    lassign [split $key ,] index lane
    lassign [dict get $seen $key] slack bit
    puts $loop [format "%-10s %5d %12.1f %4d" u_tile_$index $lane $slack $bit]
  }

  puts $loop "\nWorst path"
  with_output_to_variable path {
    report_checks -path_delay max -to [lindex $worst 5] -format full_clock_expanded -fields {slew cap fanout}
  }
  puts $loop $path

  puts $loop "Every endpoint, by slack"
  foreach endpoint $endpoints {
    puts $loop [format "%10.1f  %s" [lindex $endpoint 0] [lindex $endpoint 4]]
  }
  close $loop
}
close $report
finish
