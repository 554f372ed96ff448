source flow/lib.tcl

set tile_build [expr {[info exists ::env(TILE_BUILD)] ? $::env(TILE_BUILD) : "build/atb_tile"}]
set build [expr {$level eq "atb_top" && [info exists ::env(TOP_BUILD)] ? $::env(TOP_BUILD) : "build/$level"}]
if {$level eq "atb_tile"} {
  set build $tile_build
}
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$build/route.v"}]
set check_root [expr {[info exists ::env(CHECKS)] ? $::env(CHECKS) : "build/checks"}]
set checks $check_root/scan_$level
set tile_chains $check_root/scan_atb_tile/chains.txt
file mkdir $checks
file delete $checks/chains.txt $checks/expected.hex
set failures 0

proc fail {message} {
  puts "SCAN CHAINS $::level FAIL: $message"
  incr ::failures
}

# SIMULATION NETLIST
# Fill and tap cells have no model, so the copy for simulation leaves them out. Verilator refuses an instance
# that has the name of a net, which the clock tree's buffers can have, so those instances are renamed.
set channel [open $netlist]
set lines [split [read $channel] \n]
close $channel
set nets {}
foreach line $lines {
  if {[regexp {^\s*wire\s+(\S+)\s*;} $line -> net]} {
    dict set nets $net 1
  }
}
file mkdir $check_root/sim
set copy [open $check_root/sim/$level.v w]
foreach line $lines {
  if {[regexp {^\s*(FILLER|TAPCELL|DECAP)\w*\s+\S+\s+\(\);$} $line]} continue
  if {[regexp -indices {^\s*\S+_ASAP7_75t_\w+\s+(\S+)\s+\(} $line -> name]
      && [dict exists $nets [string range $line {*}$name]]} {
    set line [string replace $line [lindex $name 1] [lindex $name 1] "[string index $line [lindex $name 1]]_cell"]
  }
  puts $copy $line
}
close $copy
if {[info exists ::env(COPY_ONLY)]} {
  exit 0
}

# LIBRARIES AND NETLIST
foreach lib [concat [cell_libs LVT SS] [cell_libs SLVT SS]] {
  read_liberty $lib
}
if {$level eq "atb_top"} {
  foreach macro {fakeram7_256x256 fakeram_256x64 fakeram7_256x32} {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
  read_liberty $tile_build/atb_tile_ss.lib
}
read_verilog $netlist
link_design $level

proc output_net {cell} {
  get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]
}

# The next stages of a chain behind a net, through buffers and inverters, as {kind object inversions}: a scan
# flop's SI, a scan input of a tile, or a scan output port.
proc chain_sinks {net} {
  set sinks {}
  set front [list [list $net 0]]
  set seen {}
  while {[llength $front]} {
    set front [lassign $front head]
    lassign $head net inversions
    if {$net eq "" || [dict exists $seen [get_full_name $net]]} continue
    dict set seen [get_full_name $net] 1
    foreach port [get_ports -quiet -of_objects $net] {
      if {[get_property $port direction] eq "output" && [string match scan_out* [get_full_name $port]]} {
        lappend sinks [list port [get_full_name $port] $inversions]
      }
    }
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin direction] ne "input"} continue
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      set name [get_property $pin lib_pin_name]
      if {[string match SDFH* $master] && $name eq "SI"} {
        lappend sinks [list flop $cell $inversions]
      } elseif {$master eq "atb_tile" && [string match scan_in* $name]} {
        lappend sinks [list tile $pin $inversions]
      } elseif {[get_property $cell is_buffer]} {
        lappend front [list [output_net $cell] $inversions]
      } elseif {[get_property $cell is_inverter]} {
        lappend front [list [output_net $cell] [expr {!$inversions}]]
      }
    }
  }
  return $sinks
}

# CHAINS
set flops_in_chains {}
set chains {}
foreach port [get_ports scan_in*] {
  set name [get_full_name $port]
  regexp {\[(\d+)\]} $name -> chain
  set net [get_nets $name]
  set flops 0
  set inverted 0
  set tile ""
  set end ""
  while {$end eq ""} {
    set sinks [chain_sinks $net]
    if {[llength $sinks] != 1} {
      fail "$name leads to [llength $sinks] next stages after $flops flops"
      break
    }
    lassign [lindex $sinks 0] kind object inversions
    set inverted [expr {$inverted ^ $inversions}]
    switch $kind {
      flop {
        set flop [get_full_name $object]
        if {[dict exists $flops_in_chains $flop]} {
          fail "$name reaches $flop a second time"
          break
        }
        dict set flops_in_chains $flop $chain
        incr flops
        set inverted [expr {!$inverted}]
        set net [output_net $object]
      }
      tile {
        if {$tile ne ""} {
          fail "$name passes a second tile at [get_full_name $object]"
          break
        }
        set tile [get_full_name $object]
        regexp {^(.*)/scan_in\[(\d+)\]$} $tile -> instance bit
        set net [get_nets -of_objects [get_pins "$instance/scan_out\[$bit\]"]]
      }
      port {
        set end $object
      }
    }
  }
  if {$end eq ""} continue
  if {$end ne "scan_out\[$chain\]"} {
    fail "$name ends at $end"
  }
  lappend chains [list $chain $flops $inverted $tile]
}

# Every scan flop sits on one chain, and the scan enable reaches each of them, each clock gate's test pin and
# each tile through buffers alone.
set scan_flops [get_cells -filter "ref_name =~ SDFH*" *]
set gates [get_cells -filter "is_clock_gate == 1" *]
if {[dict size $flops_in_chains] != [llength $scan_flops]} {
  fail "[dict size $flops_in_chains] of [llength $scan_flops] scan flops are on a chain"
}
set enabled {}
set front [list [get_nets scan_en]]
while {[llength $front]} {
  set front [lassign $front net]
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] ne "input"} continue
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_buffer]} {
      lappend front [output_net $cell]
    } elseif {[get_property $pin lib_pin_name] eq "SE" || [string match scan_en* [get_property $pin lib_pin_name]]} {
      dict set enabled [get_full_name $cell] 1
    }
  }
}
set unenabled 0
foreach cell [concat $scan_flops $gates [get_cells -quiet -filter "ref_name == atb_tile" *]] {
  if {![dict exists $enabled [get_full_name $cell]]} {
    incr unenabled
  }
}
if {$unenabled} {
  fail "$unenabled scan flops, clock gates or tiles do not take scan_en through buffers"
}

# RESULTS
# The expected shift depth of a tile's chain at the top adds the tile's own flops, read from the tile's trace.
if {$level eq "atb_top"} {
  if {![file exists $tile_chains]} {
    fail "$tile_chains is missing"
  } else {
    set channel [open $tile_chains]
    while {[gets $channel line] >= 0} {
      if {[regexp {^chain (\d+) flops (\d+) inverted (\d)} $line -> bit flops inverted]} {
        dict set inside $bit [list $flops $inverted]
      }
    }
    close $channel
  }
}
set text [open $checks/chains.txt w]
set hex [open $checks/expected.hex w]
foreach record [lsort -integer -index 0 $chains] {
  lassign $record chain flops inverted tile
  set depth $flops
  set parity $inverted
  set line "chain $chain flops $flops inverted $inverted"
  if {$tile ne ""} {
    regexp {^u_tile_(\d+)/scan_in\[(\d+)\]$} $tile -> index bit
    if {8 * $index + $bit != $chain} {
      fail "scan_in\[$chain\] enters $tile, not chain [expr {$chain % 8}] of u_tile_[expr {$chain / 8}]"
    }
    if {![info exists inside] || ![dict exists $inside $bit]} {
      fail "the tile's chain $bit has no trace"
      continue
    }
    lassign [dict get $inside $bit] tile_flops tile_inverted
    incr depth $tile_flops
    set parity [expr {$parity ^ $tile_inverted}]
    append line " through $tile (tile chain $bit, $tile_flops flops), depth $depth inverted $parity"
  }
  puts $text $line
  puts $hex [format "%x" [expr {($parity << 16) | $depth}]]
}
close $text
close $hex
puts "SCAN CHAINS $level [expr {$failures ? "FAIL" : "PASS"}]: [llength $chains] chains traced,\
  [dict size $flops_in_chains] of [llength $scan_flops] scan flops on them, [llength $gates] clock gates"
exit [expr {$failures ? 1 : 0}]
