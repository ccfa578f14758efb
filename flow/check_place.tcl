# Checks on the placed database: constraints, macros and supplies
source flow/common.tcl

read_checkpoint $::env(CHECK_DB)
read_constraints $::env(SDC_FUNC)

# check_setup, with unclocked registers checked apart
# The spare flip-flops have their clock pins tied low by design, so check_setup's unclocked-register check
# would list them. Every other register must have a clock.
if {![check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -unconstrained_endpoints -loops \
        -generated_clocks]} {
  error "check_setup found timing set-up errors"
}
set unclocked {}
foreach pin [all_registers -clock_pins] {
  set inst [get_property [get_cells -of_objects $pin] full_name]
  if {![llength [get_property $pin clocks]] && ![string match spare_* $inst]} {
    lappend unclocked [get_full_name $pin]
  }
}
if {[llength $unclocked]} {
  error "[llength $unclocked] register clock pins have no clock, for example [lrange $unclocked 0 2]"
}
puts "check_setup is clean, and every register but the spare flip-flops has a clock"
check_macros $::env(MACRO_HALO)
# cells are on their rows only from detailed placement on
check_supply [string match 8_* $::env(CHECK_DB)]

# clock arrivals in scan shift
# The shift constraints replace the functional case analysis on the test inputs. Every register but the spare
# flip-flops must then have a clock arrival, those behind the register gates included, so that every chain link
# is timed. The macros' gates are closed in shift. The clocks property is no test, because it names the clock
# behind a gate that passes no edge.
free_test_inputs
read_constraints constraints/wcc_shift.sdc
set macro_names {}
foreach inst [macros] {
  lappend macro_names [$inst getName]
}
set unclocked {}
foreach pin [all_registers -clock_pins] {
  set inst [get_property [get_cells -of_objects $pin] full_name]
  set arrival [get_property $pin arrival_max_rise]
  if {[string match spare_* $inst] || $inst in $macro_names} continue
  if {![string is double -strict $arrival] || abs($arrival) == Inf} {
    lappend unclocked [get_full_name $pin]
  }
}
if {[llength $unclocked]} {
  error "in shift, [llength $unclocked] register clock pins have no clock arrival, for example [lrange $unclocked 0 2]"
}
puts "in shift, every register but the spare flip-flops has a clock arrival"
