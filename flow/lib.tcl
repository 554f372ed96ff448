set platform $::env(PLATFORM_DIR)
set level $::env(LEVEL)
set out build/$level
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]

# LIBRARIES
proc read_libraries {} {
  global platform
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavor {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  foreach lef $::macro_lefs {
    read_lef $lef
  }
  foreach lib [concat $::cell_libs $::macro_libs] {
    read_liberty $lib
  }
}

proc cell_libs {vt corner} {
  set dir $::platform/lib/NLDM
  list $dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
       $dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
       $dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
       $dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
       $dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}

# CONSTRAINTS
# The flow reads the functional mode with the scan enable left free, so that shift paths get hold repair and the
# enable gets its buffer tree. Its setup paths are false at the functional period, since sign-off holds the
# enable constant in each mode.
proc read_constraints {} {
  set ::SIGNOFF_MODE func
  read_sdc constraints/$::level.sdc
  unset_case_analysis [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_en]
  source $::platform/setRC.tcl
  if {[info exists ::upper_layer_rc]} {
    foreach {layer resistance capacitance} $::upper_layer_rc {
      set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
    }
  }
}

proc names {objects} {
  lsort -dictionary [lmap object $objects {get_full_name $object}]
}

# RESULTS
proc write_stage {stage} {
  write_db $::out/$stage.odb
  write_def $::out/$stage.def
  write_verilog $::out/$stage.v
}

proc count_by {key} {
  set counts {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    dict incr counts [{*}$key $inst $master]
  }
  return $counts
}

proc vt_of {inst master} {
  regexp {_ASAP7_75t_(\w+)$} [$master getName] -> vt
  return $vt
}

proc module_of {inst master} {
  if {[regexp {^([A-Za-z]\w*)(\[\d+\])?\.} [string map {\\ {}} [$inst getName]] -> module index]} {
    return [expr {$index eq "" ? $module : "$module\[*\]"}]
  }
  return top
}

proc report_stage {stage} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / 1e6}]
  set std_area 0.0
  set macro_area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE"} {
      set std_area [expr {$std_area + $area}]
      incr cells
    } else {
      set std_area [expr {$std_area + $area}]
    }
  }
  set vts [count_by vt_of]
  set slvt [expr {[dict exists $vts SL] ? [dict get $vts SL] : 0}]
  set report [open $::out/${stage}_summary.rpt w]
  puts $report "stage $stage"
  puts $report [format "core_area_um2 %.1f" $core_area]
  puts $report [format "cell_area_um2 %.1f" $std_area]
  puts $report [format "macro_area_um2 %.1f" $macro_area]
  puts $report [format "utilization_pct %.1f" [expr {100.0 * ($std_area + $macro_area) / $core_area}]]
  puts $report "cells $cells"
  set flops 0
  foreach inst [$block getInsts] {
    if {[regexp {^S?DFF|^SDF} [[$inst getMaster] getName]]} {
      incr flops
    }
  }
  puts $report "flops $flops"
  dict for {vt count} $vts {
    puts $report [format "cells_%s %d (%.1f%%)" $vt $count [expr {100.0 * $count / $cells}]]
  }
  puts $report [format "slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]
  puts $report [format "setup_wns_ps %.1f" [worst_slack -max]]
  puts $report [format "setup_tns_ps %.1f" [total_negative_slack -max]]
  puts $report [format "hold_wns_ps %.1f" [worst_slack -min]]
  if {[info exists ::loop_registers]} {
    set loop [lmap pin [get_pins -of_objects [get_cells $::loop_registers] -filter "name == D"] {
      get_property $pin slack_max
    }]
    puts $report [format "loop_wns_ps %.1f" [tcl::mathfunc::min {*}$loop]]
  }
  dict for {module count} [count_by module_of] {
    puts $report "cells_in $module $count"
  }
  close $report
  report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} \
    > $::out/${stage}_setup.rpt
  report_checks -path_delay min -group_path_count 10 > $::out/${stage}_hold.rpt
  if {[info exists ::loop_registers]} {
    report_checks -path_delay max -to [get_cells $::loop_registers] -group_path_count 5 > $::out/${stage}_loop.rpt
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $::out/${stage}_electrical.rpt
}

# SCAN
# The kit's scan flop has only QN, like the plain flop that synthesis maps to, so each flop is replaced by the
# scan flop of its drive under the same name, and the chains invert at every stage.
proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set enable [$block findNet scan_en]
  set swapped 0
  foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} continue
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $enable
    incr swapped
  }
  return $swapped
}

# Chains are stitched by a serpentine walk over the placed flops, in bands across the block, and each chain runs
# from a scan_in bit that nothing reads yet to the scan_out bit of the same index. Bits that lower levels use
# are left as they are.
proc stitch_scan_chains {chains} {
  set block [ord::get_db_block]
  set free_bits {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> bit]} {
      set net [$bterm getNet]
      if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
        lappend free_bits $bit
      }
    }
  }
  set free_bits [lsort -integer $free_bits]
  if {$chains > [llength $free_bits]} {
    puts "Warning: $chains chains are needed and only [llength $free_bits] scan ports are free"
    set chains [llength $free_bits]
  }
  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
  set count [llength $flops]
  set band_height [expr {double([[$block getCoreArea] dy]) / $chains}]
  set core_y [[$block getCoreArea] yMin]
  set bands [lrepeat $chains {}]
  foreach flop [lsort -integer -index 2 $flops] {
    set band [expr {min($chains - 1, int(([lindex $flop 2] - $core_y) / $band_height))}]
    lset bands $band [concat [lindex $bands $band] [list $flop]]
  }
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set ordered {}
  foreach band $bands {
    set rows {}
    foreach flop $band {
      dict lappend rows [expr {[lindex $flop 2] / $row_height}] $flop
    }
    set east 1
    foreach row [lsort -integer [dict keys $rows]] {
      set line [lsort -integer -index 1 [dict get $rows $row]]
      if {!$east} {
        set line [lreverse $line]
      }
      set east [expr {!$east}]
      lappend ordered {*}$line
    }
  }
  set length [expr {int(ceil(double($count) / $chains))}]
  set lengths {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set members [lrange $ordered [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
    set bit [lindex $free_bits $chain]
    set input [$block findBTerm "scan_in\[$bit\]"]
    set previous [$input getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in\[$bit\]"]
      $input connect $previous
    }
    foreach flop $members {
      set inst [lindex $flop 0]
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan"]
        [$inst findITerm QN] connect $previous
      }
    }
    set output [$block findBTerm "scan_out\[$bit\]"]
    set tied [$output getNet]
    foreach iterm [$tied getITerms] {
      if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    $output disconnect
    odb::dbNet_destroy $tied
    $output connect $previous
    lappend lengths [llength $members]
  }
  return $lengths
}
