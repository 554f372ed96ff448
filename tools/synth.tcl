lassign $argv level out
set root [pwd]

set_thread_count $::env(THREADS)

read_liberty -dont_use $::env(SYNTH_DONT_USE) {*}$::env(SYNTH_LIBS)
read_lef {*}$::env(SYNTH_LEFS)

set_register_policy keep
set_keep_registers
set_keep_hierarchy -all -across
set_design_rules -same_polarity
read_rtl -top $level {*}$::env(SYNTH_RTL)

set SIGNOFF_MODE func
read_sdc -read_dir /opt/signoff constraints/$level.sdc
# Constraints that only the stages before the clock tree read, where a level names them
if {[info exists ::env(SYNTH_EXTRA_SDC)] && $::env(SYNTH_EXTRA_SDC) ne ""} {
  read_sdc -read_dir /opt/signoff $::env(SYNTH_EXTRA_SDC)
}
set_clock_uncertainty -setup [expr {37 + $::env(SYNTH_SETUP_MARGIN)}] [get_clocks clk]

# The equivalence check reads the inner stages as hints; they leave the netlist as it is.
set stages {}
if {[info exists ::env(SYNTH_STAGES)]} {
  set stages [list -stages $::env(SYNTH_STAGES)]
}
synthesize -effort $::env(SYNTH_EFFORT) {*}$stages

report_results > $out/synth_results.rpt
report_cell_usage > $out/synth_cells.rpt
report_checks -path_count 20 > $out/synth_paths.rpt
write_netlist -flat $out/synth.v

# Cells are counted by the instance of the top that holds them, read from the names of the flat netlist.
set netlist [open $out/synth.v]
set counts {}
foreach line [split [read $netlist] \n] {
  if {![regexp {^\s+(\S+)\s+\\?(\S+)\s+\($} $line -> cell name]} continue
  if {$cell in {module input output wire}} continue
  if {![regexp {^([A-Za-z]\w*)(\[\d+\])?\.} $name -> instance index]} {
    set instance "(top)"
  } elseif {$index ne ""} {
    append instance {[*]}
  }
  dict incr counts $instance
}
close $netlist
set summary [open $out/synth_modules.rpt w]
set total 0
dict for {instance cells} $counts {
  puts $summary [format "%-24s %8d" $instance $cells]
  incr total $cells
}
puts $summary [format "%-24s %8d" total $total]
close $summary
