source /opt/signoff/sdc.tcl

if {![info exists SIGNOFF_MODE]} {
  set SIGNOFF_MODE [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]
}
# The functional period in ps: 1250 (800 MHz), or that of the 900 MHz grade (1111), which its
# configuration and flow give as PERIOD_PS. Shift runs at 10 ns in both.
if {![info exists PERIOD_PS]} {
  set PERIOD_PS [expr {[info exists ::env(PERIOD_PS)] ? $::env(PERIOD_PS) : 1250}]
}
set period [dict get [list func $PERIOD_PS shift 10000] $SIGNOFF_MODE]

# CLOCK
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 37 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# OCV
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# SRAMS
# The SRAMs have a typical view only. Their delays take the spread of the kit's own flops between corners
# (clock to output SS/TT up to 1.46 and FF/TT down to 0.74, from scripts/sram_derates.py) with the 5% OCV, at
# every corner, and their setup checks take the flops' SS/TT setup ratio. Their hold checks keep the macro's
# own value, which the specification takes at every corner, and at SS grow by the flops' SS/TT hold ratio.
set srams [get_lib_cells {*/fakeram*}]
set_timing_derate -late -cell_delay 1.53 $srams
set_timing_derate -early -cell_delay 0.70 $srams
set_timing_derate -late -cell_check 2.20 $srams
set sram_hold [expr {[info exists SIGNOFF_CORNER] && $SIGNOFF_CORNER eq "SS" ? 1.78 : 1.0}]
set_timing_derate -early -cell_check $sram_hold $srams

# MODE
# Function holds the scan enable low. Shift leaves it free with its port budget, so that its tree and the
# change from shift to capture are timed at the shift clock.
if {$SIGNOFF_MODE eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}

# DRIVERS AND LOADS
set stream_inputs [get_ports te_* -filter "direction == input"]
set stream_outputs [get_ports te_* -filter "direction == output"]
set fabric_inputs [get_ports fab_* -filter "direction == input"]
set fabric_outputs [get_ports fab_* -filter "direction == output"]
set other_inputs [get_ports {rst_n scan_en scan_in*}]
set other_outputs [get_ports scan_out*]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]
if {$SIGNOFF_MODE eq "func"} {
  set_load 2 $stream_outputs
}

# The port budgets count from the register nearest the registers' mean clock arrival. A layout with spare flops
# (release 1.3) names a released register instead, the one nearest the mean at every corner before the spares
# came, as PORT_REFERENCE: a spare flop could otherwise stand nearest, and a later fix that rewires it would move
# every port budget.
if {![info exists PORT_REFERENCE] && [info exists ::env(PORT_REFERENCE)]} {
  set PORT_REFERENCE $::env(PORT_REFERENCE)
}
if {[info exists PORT_REFERENCE] && $PORT_REFERENCE ne ""} {
  set reference_pins [get_pins $PORT_REFERENCE]
  if {[llength $reference_pins] != 1} {
    error "PORT_REFERENCE $PORT_REFERENCE names [llength $reference_pins] pins, not one"
  }
  set outside [list -clock clk -reference_pin $reference_pins]
} else {
  set outside [at_mean_arrival clk]
}
if {$SIGNOFF_MODE eq "func"} {
  # TENSOR-ENGINE STREAM
  # 40% of the period each way: the stream's far side is the tensor engine's own logic, which runs at the
  # same clock. te_req_ready is refused combinationally on the beat's own last, first and bank bits, which
  # leaves that path 1250 - 500 - 500 - 37 = 213 ps between the two budgets, and 1111 - 444 - 444 - 37 =
  # 185 ps at the 900 MHz grade.
  set stream_budget [expr {0.4 * $period}]
  set_input_delay {*}$outside -max $stream_budget $stream_inputs
  set_input_delay {*}$outside -min 0 $stream_inputs
  set_output_delay {*}$outside -max $stream_budget $stream_outputs
  set_output_delay {*}$outside -min 0 $stream_outputs

  # FABRIC PORT
  # The fabric crosses the core in wire and repeaters, whose delay does not shrink with the clock: 680 ps
  # at every period.
  set_input_delay {*}$outside -max 680 $fabric_inputs
  set_input_delay {*}$outside -min 0 $fabric_inputs
  set_output_delay {*}$outside -max 680 $fabric_outputs
  set_output_delay {*}$outside -min 0 $fabric_outputs

  # RESET AND SCAN
  set_input_delay {*}$outside -max 680 $other_inputs
  set_input_delay {*}$outside -min 0 $other_inputs
  set_output_delay {*}$outside -max 680 $other_outputs
  set_output_delay {*}$outside -min 0 $other_outputs
} else {
  # SHIFT
  set budget [expr {0.4 * $period}]
  set inputs [all_inputs -no_clocks]
  set outputs [all_outputs]
  set_input_delay {*}$outside -max $budget $inputs
  set_input_delay {*}$outside -min 0 $inputs
  set_output_delay {*}$outside -max $budget $outputs
  set_output_delay {*}$outside -min 0 $outputs
}
