# OUTLINE
# The core is sized for the cells as they will stand after the scan swap, plus the growth that placement repair
# adds, at the planned utilization, and the die keeps the 2:1 outline of the row slots in the top.
set row_height 0.27
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1e6}]
}
set core_target [expr {$cell_area * $growth / $utilization}]
set inset [expr {2 * $core_margin}]
set height [expr {(3 * $inset + sqrt(9 * $inset * $inset - 8 * ($inset * $inset - $core_target))) / 4}]
set height [expr {round($height / $row_height) * $row_height}]
set width [expr {2 * $height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $width $height] \
  -core_area [list $core_margin $core_margin [expr {$width - $core_margin}] [expr {$height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# POWER GRID
# The M5 straps are the block's supply pins, which the top reaches from its M6 straps.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.2
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
pdngen

# PINS
# Every signal pin sits on the north edge in this order, west to east, three M5 tracks apart. The query bits
# are centred on the edge, where the query SRAM's pin column of the top stands, with the broadcast controls and
# the clock to their west and the drain port to their east. The order and places are written for the top.
set pin_order {scan_in rst_n scan_en bc_valid bc_first bc_last bc_ds clk bc_q dr_req dr_lane dr_valid dr_data scan_out}
set pins {}
foreach group $pin_order {
  set bits [get_ports -quiet "$group\\\[*\\\]"]
  if {![llength $bits]} {
    set bits [get_ports $group]
  }
  foreach port [lsort -dictionary [lmap bit $bits {get_full_name $bit}]] {
    lappend pins $port
  }
}
set track 0.048
set step [expr {3 * $track}]
set query_first [lsearch -exact $pins {bc_q[0]}]
set query_last [lsearch -exact $pins {bc_q[127]}]
set query_centre [expr {($query_first + $query_last) / 2.0}]
set origin [expr {round(($width / 2 - $query_centre * $step) / $track) * $track + 0.012}]
set straps {}
foreach net {VDD VSS} {
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq $pin_layer} {
        lappend straps [list [expr {[$wire xMin] / 1000.0}] [expr {[$wire xMax] / 1000.0}]]
      }
    }
  }
}
set order_file [open $out/pin_order.txt w]
set x $origin
foreach pin $pins {
  set blocked 1
  while {$blocked} {
    set blocked 0
    foreach strap $straps {
      lassign $strap low high
      if {$x > $low - 0.06 && $x < $high + 0.06} {
        set blocked 1
      }
    }
    if {$blocked} {
      set x [expr {$x + $track}]
    }
  }
  place_pin -pin_name $pin -layer $pin_layer -location [list $x $height] -force_to_die_boundary
  puts $order_file [format "%s %.3f" $pin $x]
  set x [expr {$x + $step}]
}
close $order_file
