# Fill, final checks, the final database and netlist, and extraction
source flow/common.tcl

read_db $work/10_swap.odb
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
source $::env(PLATFORM_DIR)/setRC.tcl

# fill
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_supply 1
check_antennas -report_file $work/11_final_antennas.rpt

# The router's patches live only in the database and the DEF until extract_parasitics drops them, so both
# are written first.
write_db $work/11_final.odb
write_def $work/11_final.def
set fillers {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    dict set fillers [[$inst getMaster] getName] 1
  }
}
write_verilog -remove_cells [dict keys $fillers] $work/11_final.v
write_abstract_lef $work/11_final.lef

# extraction
define_process_corner -ext_model_index 0 $::env(RCX_RULES)
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $work/11_final.spef

# timing on the extracted layout, in the functional mode
read_spef -corner slow $work/11_final.spef
read_spef -corner fast $work/11_final.spef
# The port budgets count from the mean clock arrival, measured when the constraints are read, so they are read
# again on the extraction. Read before it, they referred every port to a register that sat 6 ps late once
# extracted, and the ready-input gate enables came out 6.1 ps below the sign-off timing (run r34).
read_constraints $::env(SDC_FUNC)
write_sdc -no_timestamp $work/11_final.sdc
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
set report $work/11_final_timing.rpt
report_checks -path_delay max -group_path_count 3 -fields {slew cap input_pins fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 3 -fields {slew cap input_pins fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_clock_skew >> $report

set block [ord::get_db_block]
set cell_area 0.0
set cells 0
set spares 0
set decaps 0
set decap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[string match DECAP* [$master getName]]} {
    incr decaps
    set decap_area [expr {$decap_area + $area}]
    continue
  }
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER" || [string match TAPCELL* [$master getName]]} continue
  if {[string match spare_* [$inst getName]]} {
    incr spares
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  incr cells
}
set summary [open $work/11_final_summary.txt w]
foreach line [list \
  [format "stage         final (11_final.odb), extracted" ] \
  [format "setup WNS     %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]] \
  [format "setup TNS     %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] \
  [format "hold WNS      %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]] \
  [format "cells         %d, %.1f um2 without spares, decap, fill and taps" $cells $cell_area] \
  [format "spares        %d cells and ties" $spares] \
  [format "decap         %d cells, %.1f um2" $decaps $decap_area]] {
  puts $line
  puts $summary $line
}
close $summary
