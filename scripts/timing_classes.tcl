# Flat timing of the whole block at one period, written out for sorting by path class: every endpoint of the
# functional mode at SS whose slack is under CLASS_SLACK (ps), with the start of its worst path, and, for each
# lane of each tile copy, the cells of the accumulate loop on paths within LOOP_WINDOW of the worst loop slack.
# scripts/timing_classes.py sorts and counts both. The period is PERIOD_PS (read by the constraints).
source scripts/flat_load.tcl

set class_slack [expr {[info exists ::env(CLASS_SLACK)] ? $::env(CLASS_SLACK) : 60.0}]
set loop_window [expr {[info exists ::env(LOOP_WINDOW)] ? $::env(LOOP_WINDOW) : 60.0}]
file mkdir $checks

read_flat_netlists
link_design atb_top
constrain_flat func

# ENDPOINTS
set out [open $checks/endpoints.tsv w]
puts $out "# period_ps [get_property [get_clocks clk] period] corner $corner_name class_slack_ps $class_slack"
puts $out "slack_ps\tstartpoint\tendpoint"
set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max [expr {$class_slack}] -sort_by_slack]
foreach path $paths {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts $out [format "%.2f\t%s\t%s" [get_property $path slack] $start $end]
}
close $out
puts "TIMING CLASSES endpoints: [llength $paths] under $class_slack ps"

# LOOP CELLS
# The loop's data pins are those of the lane's recurrence registers. A cell is near-critical when the worst
# path through its output is within the window of the worst loop slack of the block.
proc cell_vt {cell} {
  set master [get_property $cell ref_name]
  if {[string match *_ASAP7_75t_SL $master]} {return SLVT}
  if {[string match *_ASAP7_75t_L $master]} {return LVT}
  if {[string match *_ASAP7_75t_R $master]} {return RVT}
  return other
}

proc output_slack {cell} {
  set worst ""
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack]} continue
    if {$worst eq "" || $slack < $worst} {set worst $slack}
  }
  return $worst
}

set loop_pins {}
foreach tile $tiles {
  foreach pin [get_pins -quiet "$tile/g_lane*u_lane.accumulator_q*/D $tile/g_lane*u_lane.exponent_q*/D\
      $tile/g_lane*u_lane.accumulator_special_q*/D"] {
    regexp {g_lane\[(\d+)\]} [get_full_name $pin] -> lane
    dict lappend loop_pins "$tile $lane" $pin
  }
}
set worst_loop ""
dict for {key pins} $loop_pins {
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {$worst_loop eq "" || $slack < $worst_loop} {set worst_loop $slack}
  }
}
set threshold [expr {$worst_loop + $loop_window}]
set out [open $checks/loop_cells.tsv w]
puts $out "# worst_loop_ps [format %.2f $worst_loop] window_ps $loop_window threshold_ps [format %.2f $threshold]"
puts $out "tile\tlane\tcell\tmaster\tvt\toutput_slack_ps\tworst_arc_delay_ps"
set total 0
dict for {key pins} $loop_pins {
  lassign $key tile lane
  set near {}
  foreach pin $pins {
    if {[get_property $pin slack_max] < $threshold} {lappend near $pin}
  }
  if {![llength $near]} continue
  foreach cell [get_fanin -to $near -only_cells -flat] {
    if {[get_property $cell is_sequential]} continue
    set slack [output_slack $cell]
    if {$slack eq "" || $slack >= $threshold} continue
    set delay 0.0
    foreach arc [get_timing_edges -of_objects $cell] {
      foreach value [get_property $arc delay_max_rise] {
        if {[string is double -strict $value] && $value > $delay} {set delay $value}
      }
      foreach value [get_property $arc delay_max_fall] {
        if {[string is double -strict $value] && $value > $delay} {set delay $value}
      }
    }
    set name [get_full_name $cell]
    if {[string first $tile/ $name] == 0} {
      set name [string range $name [string length $tile/] end]
    }
    puts $out [format "%s\t%s\t%s\t%s\t%s\t%.2f\t%.2f" $tile $lane $name [get_property $cell ref_name] \
      [cell_vt $cell] $slack $delay]
    incr total
  }
}
close $out
puts "TIMING CLASSES loop cells: $total near-critical loop cells in all tile copies, worst loop [format %.1f $worst_loop] ps"
