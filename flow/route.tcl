# Global route, repair on its parasitics, antennas and detailed route
source flow/common.tcl

read_db $work/9_cts.odb
define_corners slow fast
foreach lib [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(FAST_CELL_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -corner fast $lib
}
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
free_test_inputs
# The test inputs are free so that repair also sees the shift paths into the scan inputs. The paths that start
# at scan_en and test_mode belong to the shift mode at 10 ns, so this run does not time them against the
# functional period. No constraint file carries this.
set_false_path -from [get_ports {scan_en test_mode}]

# layers
# Clock nets above the leaf level keep to the layers of the trunk rule that the clock stage attached.
set block [ord::get_db_block]
set rule [$block findNonDefaultRule clock_trunk]
if {$rule eq "NULL"} {
  error "the database has no clock_trunk rule, so the clock stage did not run on it"
}
set trunk_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  set layer_rule [$rule getLayerRule $layer]
  if {$layer_rule ne "NULL" && [$layer_rule getWidth] > [$layer getWidth]} {
    lappend trunk_layers [$layer getName]
  }
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock [lindex $trunk_layers 0]-[lindex $trunk_layers end]
set_wire_rc -clock -layer [lindex $trunk_layers 0]
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(ROUTE_ADJUSTMENT)

proc report_stage {name} {
  set worst_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set worst_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set line [format "%-26s setup WNS %7.1f ps, TNS %9.1f ps, hold WNS %6.1f ps" $name $worst_setup $total $worst_hold]
  puts $line
  set handle [open $::work/10_route_summary.txt a]
  puts $handle $line
  close $handle
  return $worst_setup
}
file delete $work/10_route_summary.txt

# global route
# The router stops with an error on any overflow that it cannot resolve, so no congested database goes on.
global_route -congestion_iterations 10 -congestion_report_file $work/10_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage "global route"

# repair on the routed estimate
# Hold is not repaired here. With global-route parasitics every hold buffer reroutes its nets, and 4,000
# endpoints took over 20 minutes without finishing. The clock stage has repaired hold on placement
# parasitics, and the ECO stage repairs what is left on extracted ones.
repair_design -slew_margin 5 -cap_margin 5
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $work/10_congestion_design.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $work/10_congestion_timing.rpt
check_placement -verbose
global_connect
estimate_parasitics -global_routing
set worst [report_stage "global route, repaired"]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $work/10_groute_electrical.rpt

# antennas
# The kit's technology LEF states no antenna rules, so the check is run to prove that and repair only follows
# a violation.
set antennas [check_antennas -report_file $work/10_groute_antennas.rpt]
if {$antennas} {
  repair_antennas -iterations 5 -ratio_margin 20
  check_antennas -report_file $work/10_groute_antennas.rpt
}
source flow/decap.tcl
check_placement -verbose
check_supply 1
write_db $work/10_groute.odb

# The detailed route costs most of an hour, so it starts only when timing at global route is nearly met.
if {$worst < -$::env(ROUTE_SLACK_FLOOR)} {
  error "setup WNS at global route is $worst ps, below -$::env(ROUTE_SLACK_FLOOR) ps, so detailed routing is not started"
}

# detailed route
set_thread_count $::env(ROUTE_THREADS)
detailed_route \
  -output_drc $work/10_route_drc.rpt \
  -droute_end_iter $::env(ROUTE_END_ITERATION) \
  -save_guide_updates \
  -verbose 1
set_thread_count $::env(THREADS)

set violations [drt::detailed_route_num_drvs]
check_antennas -report_file $work/10_route_antennas.rpt
write_db $work/10_route.odb

# Extraction drops the router's patches from memory, so it follows the write.
define_process_corner -ext_model_index 0 $::env(RCX_RULES)
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $work/10_route.spef
read_spef -corner slow $work/10_route.spef
read_spef -corner fast $work/10_route.spef
# The port budgets count from the mean clock arrival, measured when the constraints are read, so they are read
# again on the extraction (read before it, they put port paths 19 ps on the optimistic side in run r17).
read_constraints $::env(SDC_FUNC)
free_test_inputs
set_false_path -from [get_ports {scan_en test_mode}]
report_stage "detailed route, extracted"
set handle [open $work/10_route_summary.txt a]
puts $handle "detailed route             $violations violations"
close $handle
if {$violations} {
  error "detailed routing left $violations violations, see $work/10_route_drc.rpt"
}
