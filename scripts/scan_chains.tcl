source flow/lib.tcl
source flow/$level/setup.tcl

read_lefs
read_def $::env(DEF)
set block [ord::get_db_block]

# A tile's chains, as {bit length} from the tile's own list, which this script wrote for the tile first.
set tile_lengths {}
if {$level ne "atb_tile"} {
  set channel [open $::env(TILE_CHAINS)]
  foreach line [split [read $channel] \n] {
    if {[regexp {^atb_tile\s+(\d+)\s+(\d+)\s} $line -> bit length]} {
      dict set tile_lengths $bit $length
    }
  }
  close $channel
  if {![dict size $tile_lengths]} {
    puts "FAIL: $::env(TILE_CHAINS) lists no tile chain"
    exit 1
  }
}

# The next stage of a chain behind a net, through buffers and inverters: {flop INST}, {port NAME},
# {tile ITERM}, or an empty list where the chain ends elsewhere.
proc next_stage {net} {
  set front [list $net]
  set seen {}
  while {[llength $front]} {
    set front [lassign $front net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { return [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set master [[$iterm getInst] getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* [$master getName]] && $pin eq "SI"} { return [list flop [$iterm getInst]] }
      if {[$master getName] eq "atb_tile" && [string match scan_in* $pin]} { return [list tile $iterm] }
      if {[regexp {^(BUF|INV|HB)} [$master getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal]} { lappend front [$output getNet] }
        }
      }
    }
  }
  return {}
}

# CHAINS
set rows {}
set failures 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^scan_in\[(\d+)\]$} $name -> chain]} continue
  set net [$bterm getNet]
  set length 0
  set through -
  set end ""
  while {$end eq ""} {
    lassign [next_stage $net] kind object
    switch -- $kind {
      flop {
        incr length
        set net [[$object findITerm QN] getNet]
      }
      tile {
        regexp {\[(\d+)\]$} [[$object getMTerm] getName] -> bit
        set tile [$object getInst]
        if {$through ne "-" || ![dict exists $tile_lengths $bit]} {
          set end none
          break
        }
        set through [$tile getName]
        incr length [dict get $tile_lengths $bit]
        set net [[$tile findITerm "scan_out\[$bit\]"] getNet]
      }
      port { set end $object }
      default { set end none }
    }
    if {$length > 100000} { set end none }
  }
  if {$end eq "none"} {
    puts "FAIL: the chain from $name does not reach a scan output"
    incr failures
    continue
  }
  lappend rows [list $chain $length $name $end $through]
}

set out [open $::env(OUT) [expr {$level eq "atb_tile" ? "w" : "a"}]]
if {$level eq "atb_tile"} {
  puts $out "# Written by make handoff from each level's routed layout"
  puts $out [format "%-8s %5s %6s  %-12s %-13s %s" level chain length scan_in scan_out through]
}
foreach row [lsort -integer -index 0 $rows] {
  lassign $row chain length input output through
  puts $out [format "%-8s %5d %6d  %-12s %-13s %s" $level $chain $length $input $output $through]
}
close $out
puts "scan chains $level: [llength $rows] chains, [tcl::mathop::+ 0 {*}[lmap row $rows {lindex $row 1}]] flops"
exit [expr {$failures ? 1 : 0}]
