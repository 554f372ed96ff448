#!/usr/bin/env tclsh
# Copies a flat netlist with the named outputs turned into internal wires.

lassign $argv source target
set ports [lrange $argv 2 end]

set file [open $source]
set text [read $file]
close $file

# PORT LIST
if {![regexp -indices {module\s+[\w$]+\s*\(([^;]*)\)\s*;} $text -> list]} {
  puts stderr "no module header in $source"
  exit 1
}
lassign $list first last
set names [lmap name [split [string range $text $first $last] ,] {string trim $name}]
foreach port $ports {
  set index [lsearch -exact $names $port]
  if {$index < 0} {
    puts stderr "$port is no port of $source"
    exit 1
  }
  set names [lreplace $names $index $index]
}
set text [string replace $text $first $last "\n    [join $names ",\n    "]"]

# DECLARATIONS
foreach port $ports {
  set pattern [format {^(\s*)output(\s+(?:\[[^]]*\]\s*)?%s\s*;)} $port]
  if {[regsub -line $pattern $text {\1wire\2} text] != 1} {
    puts stderr "$port is no output of $source"
    exit 1
  }
}

set file [open $target w]
puts -nonewline $file $text
close $file
