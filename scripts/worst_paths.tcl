# Worst setup endpoints of one database at SS in the functional mode, for diagnosis between stages
source flow/common.tcl

read_checkpoint $::env(PATHS_DB)
read_constraints $::env(SDC_FUNC)
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# parasitics: extracted if given, else estimated from the placement
if {[info exists ::env(PATHS_SPEF)] && $::env(PATHS_SPEF) ne ""} {
  read_spef $::env(PATHS_SPEF)
} else {
  set_parasitics_estimate
  estimate_parasitics -placement
}
report_worst_slack -max
report_tns

# every violating endpoint, slack in ps
set out [open $::env(PATHS_OUT).tsv w]
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0] {
  puts $out "[get_property $path slack]\t[get_full_name [get_property $path startpoint]]\t[get_full_name [get_property $path endpoint]]"
}
close $out
report_checks -path_delay max -group_path_count 6 -fields {slew cap input_pins fanout} -digits 1 > $::env(PATHS_OUT).rpt
