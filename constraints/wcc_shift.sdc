# wcc scan shift mode
set core_period 10000

# The tester holds scan enable high for the whole shift. The case analysis holds the scan flops' SE pins and not
# the scan_en port, because the timer passes no clock through a clock gate whose SE input is a constant, and the
# flops behind the register gates would then have no clock in this mode. The spare flip-flops have SE tied low.
set scan_flops [get_cells -filter "ref_name =~ SDFH* && name !~ spare_*" *]
set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]

# Each macro gate takes scan_en, inverted, into its enable, so every macro gets no clock during shift.
set macro_gate_enables {}
foreach macro [get_cells -filter "ref_name =~ fakeram*" *] {
  set macro_clock [get_nets -of_objects [get_pins [get_full_name $macro]/clk]]
  set macro_gate [get_cells -of_objects [get_pins -of_objects $macro_clock -filter "direction == output"]]
  lappend macro_gate_enables [get_pins [get_full_name $macro_gate]/ENA]
}
set_case_analysis 0 $macro_gate_enables

# The tester holds test mode high, which bypasses the reset synchronizers.
set_case_analysis 1 [get_ports test_mode]

# Every port has 40% of the 10 ns shift period.
foreach interface {fragment egress axi completion apb test reset} {
  set budget($interface) 4000
}

source constraints/wcc_common.sdc
