set platform $::env(PLATFORM_DIR)
set level $::env(LEVEL)
set out [expr {[info exists ::env(LEVEL_BUILD)] ? $::env(LEVEL_BUILD) : "build/$level"}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]

# LIBRARIES
proc read_lefs {} {
  global platform
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavor {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  foreach lef $::macro_lefs {
    read_lef $lef
  }
}

proc read_libraries {} {
  read_lefs
  foreach lib [concat $::cell_libs $::macro_libs] {
    read_liberty $lib
  }
}

# From the clock tree on, each session times the slow corner for setup and the fast one for hold. The level's
# setup is read once for each corner to name its libraries.
proc read_corner_libraries {corners} {
  set ::corner_names [lmap name $corners {string tolower $name}]
  define_corners {*}$::corner_names
  read_lefs
  foreach name $corners {
    set ::corner $name
    uplevel #0 {source flow/$level/setup.tcl}
    foreach lib [concat $::cell_libs $::macro_libs] {
      read_liberty -corner [string tolower $name] $lib
    }
  }
  set ::corner [lindex $corners 0]
}

proc cell_libs {vt corner} {
  set dir $::platform/lib/NLDM
  list $dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
       $dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
       $dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
       $dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
       $dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}

# CLOCK TREE
# Tools whose tree builder takes a bound on skew give this proc that bound in their hooks.
proc build_clock_tree {skew args} {
  clock_tree_synthesis {*}$args
}

# From the clock tree on, a stage reads the database of the one before it with the tree's own clock arrivals.
proc read_tree_stage {stage} {
  read_corner_libraries $::timing_corners
  read_db $::out/$stage.odb
  estimate_parasitics -placement
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
  set_dont_use $::dont_use
}

# CONSTRAINTS
# The flow reads the functional mode, which holds the scan enable low. Port buffering, electrical and hold repair
# and the hold report run in the shift mode, where the enable is free, so that it gets its buffer tree and both
# the functional and the shift paths get hold repair. Hold checks do not depend on the period.
proc read_constraints {{mode func}} {
  set ::SIGNOFF_MODE $mode
  read_sdc constraints/$::level.sdc
  # A level may name constraints that hold only until the tree is built, for what ideal clocks do not show.
  if {$mode eq "func" && ![info exists ::clock_tree_built] && [info exists ::pre_tree_sdc]} {
    read_sdc $::pre_tree_sdc
  }
  if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
  }
  if {[info exists ::clock_tree_built]} {
    set_propagated_clock [all_clocks]
  }
  source $::platform/setRC.tcl
  if {[info exists ::upper_layer_rc]} {
    foreach {layer resistance capacitance} $::upper_layer_rc {
      set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
    }
  }
  # The platform's clock wire is far more resistive than the layer that the trees are routed on.
  if {[info exists ::clock_layer]} {
    set_wire_rc -clock -layer $::clock_layer
  }
}

# A load set after the parasitics were read is timed wrongly until they are read again.
proc in_shift_mode {script} {
  read_constraints shift
  read_stage_parasitics
  uplevel 1 $script
  read_constraints func
  read_stage_parasitics
}

proc read_stage_parasitics {} {
  if {[info exists ::stage_parasitics]} {
    foreach name $::corner_names {
      read_spef -corner $name $::stage_parasitics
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
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    } elseif {[$master isBlock]} {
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
  if {[info exists ::loop_registers]} {
    set loop {}
    dict for {group pattern} $::loop_registers {
      set pins [get_pins -of_objects [get_cells $pattern] -filter "name == D"]
      if {![llength $pins]} {
        error "loop group $group: no register matches $pattern"
      }
      set slacks [lmap pin $pins {get_property $pin slack_max}]
      puts $report [format "loop_wns_ps_%s %.1f (%d endpoints)" $group [tcl::mathfunc::min {*}$slacks] [llength $pins]]
      lappend loop {*}$slacks
    }
    puts $report [format "loop_wns_ps %.1f" [tcl::mathfunc::min {*}$loop]]
    puts $report "loop_endpoints [llength $loop]"
  }
  if {[info exists ::corner_names]} {
    foreach name $::corner_names {
      puts $report [format "setup_wns_ps_%s %.1f" $name [worst_slack -max -corner $name]]
      puts $report [format "setup_tns_ps_%s %.1f" $name [total_negative_slack -max -corner $name]]
    }
  }
  dict for {module count} [count_by module_of] {
    puts $report "cells_in $module $count"
  }
  report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} \
    > $::out/${stage}_setup.rpt
  if {[info exists ::loop_registers]} {
    report_checks -path_delay max -to [get_cells [dict values $::loop_registers]] -group_path_count 5 \
      > $::out/${stage}_loop.rpt
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $::out/${stage}_electrical.rpt
  if {[info exists ::corner_names]} {
    set clock_report $::out/${stage}_clock.rpt
    file delete $clock_report
    foreach name $::corner_names {
      report_clock_latency -corner $name >> $clock_report
      report_clock_skew -corner $name >> $clock_report
      report_clock_skew -hold -corner $name >> $clock_report
    }
    report_clock_sinks $::out/${stage}_sinks.rpt
  }

  # HOLD
  in_shift_mode {
    puts $report [format "hold_wns_ps %.1f" [worst_slack -min]]
    report_checks -path_delay min -group_path_count 10 > $::out/${stage}_hold.rpt
    if {[info exists ::corner_names]} {
      foreach name $::corner_names {
        puts $report [format "hold_wns_ps_%s %.1f" $name [worst_slack -min -corner $name]]
        puts $report [format "hold_tns_ps_%s %.1f" $name [total_negative_slack -min -corner $name]]
        report_checks -path_delay min -corner $name -group_path_count 10 > $::out/${stage}_hold_$name.rpt
      }
    }
  }
  close $report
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

# A level that sets scan_column_width is walked in columns of that width instead, up one column and down the
# next. Across the top's long spine a band's rows each run the whole width and join flops hundreds of microns
# apart.
proc column_walk {flops width} {
  set columns {}
  foreach flop $flops {
    dict lappend columns [expr {[lindex $flop 1] / $width}] $flop
  }
  set ordered {}
  set north 1
  foreach column [lsort -integer [dict keys $columns]] {
    set line [lsort -integer -index 2 [dict get $columns $column]]
    if {!$north} {
      set line [lreverse $line]
    }
    set north [expr {!$north}]
    lappend ordered {*}$line
  }
  return $ordered
}

# A level that sets scan_port_stages puts a register of its own at both ends of each lower level's chain, the one
# nearest the scan port, so that no path runs from a scan port across the block to a lower level's chain in one
# cycle. The chain's port then reaches that register's SI, and its output the lower level's scan pin; at the end
# the lower level's scan output reaches the register's SI and its output the port. Returns the flops left for the
# level's own chains.
proc scan_port_stages {flops} {
  set block [ord::get_db_block]
  set taken {}
  foreach bterm [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]] {
    if {![regexp {^scan_(in|out)\[(\d+)\]$} $bterm -> direction bit]} continue
    set port [$block findBTerm $bterm]
    set net [$port getNet]
    if {$net eq "NULL"} continue
    set lower {}
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend lower $iterm
      }
    }
    if {[llength $lower] != 1} continue
    set box [$port getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    foreach flop $flops {
      lassign $flop inst x y
      if {[dict exists $taken [$inst getName]]} continue
      set distance [expr {abs($x - $px) + abs($y - $py)}]
      if {$best eq "" || $distance < [lindex $best 1]} {
        set best [list $inst $distance]
      }
    }
    if {$best eq ""} {
      error "no register is left for the stage of $bterm"
    }
    set inst [lindex $best 0]
    dict set taken [$inst getName] 1
    set output [[$inst findITerm QN] getNet]
    if {$output eq "NULL"} {
      set output [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $output
    }
    set pin [lindex $lower 0]
    if {$direction eq "in"} {
      $pin disconnect
      $pin connect $output
      [$inst findITerm SI] connect $net
    } else {
      # The lower level's output keeps its net, renamed, so that no net is named after a port it is not on.
      $net rename "[$inst getName]_scan_stage"
      $port disconnect
      [$inst findITerm SI] connect $net
      $port connect $output
    }
  }
  puts "scan port stages: [dict size $taken] registers"
  return [lmap flop $flops {expr {[dict exists $taken [[lindex $flop 0] getName]] ? [continue] : $flop}}]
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
  if {[info exists ::scan_port_stages] && $::scan_port_stages} {
    set flops [scan_port_stages $flops]
  }
  set count [llength $flops]
  if {[info exists ::scan_column_width]} {
    set ordered [column_walk $flops [expr {round($::scan_column_width * [$block getDbUnitsPerMicron])}]]
  } else {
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

# CLOCK SINKS
# Arrival of the rising clock edge at a pin in one corner, midway between early and late.
proc clock_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  error "no rising clock arrival at [get_full_name $pin]"
}

# Mean, earliest and latest register arrival in each corner, and the arrival at each macro's clock pin with its
# lead over the registers' mean.
proc report_clock_sinks {file} {
  set report [open $file w]
  set registers [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == CLK"]
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [get_pins [string map {\\ {}} [$inst getName]]/clk]
    }
  }
  foreach corner $::corner_names {
    set times [lmap pin $registers {clock_arrival $pin $corner}]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $report [format "%s registers %d mean %.1f min %.1f max %.1f" $corner [llength $times] $mean \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    foreach pin [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $macros] {
      set time [clock_arrival $pin $corner]
      puts $report [format "%s %s %s arrival %.1f lead %.1f" $corner [get_full_name $pin] \
        [get_property [get_cells -of_objects $pin] ref_name] $time [expr {$mean - $time}]]
    }
  }
  close $report
}

if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
  source $::env(PNR_HOOKS)
}
