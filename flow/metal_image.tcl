# The region of a metal-only change, its nets highlighted, from the routed DEF
set platform $::env(PLATFORM_DIR)
set out $::env(LEVEL_BUILD)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach lef [split $::env(IMAGE_LEFS)] {
  read_lef $lef
}
read_def $out/route.def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set names [open $out/metal_nets.txt]
set xs {}
set ys {}
foreach name [split [string trim [read $names]] \n] {
  set net [$block findNet $name]
  select -type Net -name [$net getName] -highlight 0
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
}
close $names

# The region of the pins within 25 um of their median, which leaves out a long branch, with 4 um around it.
# Other signal wiring is not drawn.
set middle_x [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
set middle_y [lindex [lsort -integer $ys] [expr {[llength $ys] / 2}]]
set near_x {}
set near_y {}
foreach x $xs y $ys {
  if {abs($x - $middle_x) + abs($y - $middle_y) <= 25 * $dbu} {
    lappend near_x $x
    lappend near_y $y
  }
}
set area [lmap value [list [tcl::mathfunc::min {*}$near_x] [tcl::mathfunc::min {*}$near_y] \
  [tcl::mathfunc::max {*}$near_x] [tcl::mathfunc::max {*}$near_y]] {expr {double($value) / $dbu}}]
save_image -area [list [expr {[lindex $area 0] - 4}] [expr {[lindex $area 1] - 4}] [expr {[lindex $area 2] + 4}] \
  [expr {[lindex $area 3] + 4}]] -width 800 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} $out/metal_change.png
