set limit [expr {[info exists ::env(SLVT_LIMIT)] ? $::env(SLVT_LIMIT) : 28.0}]
set report_file [expr {[info exists ::env(CHECKS)] ? $::env(CHECKS) : "build/checks"}]/slvt.rpt
set failures 0
set lines {}

proc verdict {level passed figure} {
  set line "SLVT $level [expr {$passed ? "PASS" : "FAIL"}]: $figure"
  puts $line
  lappend ::lines $line
  if {!$passed} {
    incr ::failures
  }
}

foreach netlist $argv {
  set level [file tail [file dirname $netlist]]
  if {![file exists $netlist]} {
    verdict $level 0 "$netlist is missing"
    continue
  }
  set channel [open $netlist]
  set text [read $channel]
  close $channel
  regsub -all {//[^\n]*} $text {} text
  regsub -all {\mendmodule\M} $text {;} text

  # NETLIST STATEMENTS
  set modules {}
  set cells 0
  set slvt 0
  set physical 0
  set macros {}
  set unparsed {}
  foreach statement [split $text ";"] {
    set statement [string trim $statement]
    if {$statement eq ""} continue
    set word [lindex [regexp -inline {^\S+} $statement] 0]
    if {$word in {input output inout wire assign supply0 supply1 tri}} continue
    if {$word eq "module"} {
      regexp {^module\s+(\S+?)\s*\(} $statement -> name
      lappend modules $name
      continue
    }
    if {![regexp {^(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*(\[[^\]]*\]\s*)?\(} $statement -> master]} {
      lappend unparsed [string range $statement 0 60]
      continue
    }
    # A standard cell is an instance of a kit master, SLVT when the master ends in _SL or names SLVT. Fill,
    # tap and decap cells are left out of the count, and so are macros (SRAMs, hardened tiles).
    if {[regexp {^(FILLER|TAPCELL|DECAP)} $master]} {
      incr physical
    } elseif {[regexp {_ASAP7_75t_\w+$} $master]} {
      incr cells
      if {[regexp {_SL$|SLVT} $master]} {
        incr slvt
      }
    } else {
      dict incr macros $master
    }
  }

  if {[llength $unparsed]} {
    verdict $level 0 "[llength $unparsed] statements not understood, such as \"[lindex $unparsed 0]\""
    continue
  }
  if {[llength $modules] != 1} {
    verdict $level 0 "$netlist defines [llength $modules] modules, not one flat level"
    continue
  }
  if {$cells == 0} {
    verdict $level 0 "no standard cells in $netlist"
    continue
  }
  set share [expr {100.0 * $slvt / $cells}]
  set macro_list [expr {[dict size $macros] ? $macros : "none"}]
  lappend lines "$level: $netlist, $cells standard cells, $slvt SLVT, $physical fill and tap cells left out"
  lappend lines "$level: macros $macro_list"
  verdict $level [expr {$share <= $limit}] \
    [format "%.1f%% SLVT (%d of %d cells), limit %.0f%%" $share $slvt $cells $limit]
}

if {![llength $argv]} {
  verdict "" 0 "no netlist given"
}
set channel [open $report_file w]
puts $channel [join $lines \n]
close $channel
exit [expr {$failures ? 1 : 0}]
