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

# MODE
# Function holds the scan enable low. Shift leaves it free with its port budget, so that its tree and the
# change from shift to capture are timed at the shift clock.
if {$SIGNOFF_MODE eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# SPINE INTERFACE
# Every tile port faces the spine of the top. The latest source is the query SRAM's read data, an estimate from
# its typical view: 334 ps after its clock with the top's SRAM derate (218 ps times 1.53), less the SRAM's
# clock lead of about 110 ps at SS. Its pin column lies at most 90 um (84 um of SRAM and the 4 um gap) from
# the tile edge, about 80 ps of buffered M4 to M6. The broadcast and drain registers of the column are as
# close, and 500 ps each way at 1250 leaves both levels about 200 ps beyond that. The budget is 40% of the
# period each way in every mode: 500 ps at 1250, 444 ps at 1111.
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
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set budget [expr {0.4 * $period}]
set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $budget $outputs
set_output_delay {*}$outside -min 0 $outputs
