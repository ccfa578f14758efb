# Fill, final checks, the final database and netlist, and extraction
source flow/common.tcl

read_db $work/10_eco.odb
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

# stacked top vias of the grid
# Each M8 strap is centred on a rail of its own net, so where a rail ends under an M9 strap, at a macro grid's
# edge, pdngen leaves the rail's own stack with a V8 array of its own, cut short at that edge, inside the M8-M9
# array of the crossing. The two arrays' cuts stand 57 nm apart and merge into cuts of no legal width (V8.S.1-2
# and V8.W.1 in run r18's sign-off DRC, at the M9 straps across the halo edges of the parity macros and of a
# completion map bank). The short array is removed: the rail's stack still reaches the M8 strap on its own M8
# pad, and the crossing's array joins that strap to M9. The grid stage makes these stacks, and that is where the
# repair belongs; it stands here so that the routed databases of runs r18 and r19 could take it.
proc remove_stacked_top_vias {} {
  set removed 0
  foreach name {VDD VSS} {
    set vias {}
    foreach swire [[[ord::get_db_block] findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} continue
        set via [$box getBlockVia]
        if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M8"} continue
        lappend vias [list $box [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set doomed {}
    foreach a $vias {
      lassign $a box ax0 ay0 ax1 ay1
      foreach b $vias {
        lassign $b other bx0 by0 bx1 by1
        if {$other eq $box} continue
        # a lies inside b and is shorter along the M8 strap: a is the cut-short array of a rail's stack. A rail's
        # array as long as the crossing's has its cuts on the crossing's own and stays.
        if {$ax0 >= $bx0 && $ax1 <= $bx1 && $ay0 >= $by0 && $ay1 <= $by1 && $ax1 - $ax0 < $bx1 - $bx0} {
          dict set doomed $box 1
        }
      }
    }
    foreach box [dict keys $doomed] {
      odb::dbSBox_destroy $box
      incr removed
    }
  }
  puts "stacked top vias: $removed short V8 arrays removed"
}
remove_stacked_top_vias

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
write_sdc -no_timestamp $work/11_final.sdc
write_abstract_lef $work/11_final.lef

# extraction
define_process_corner -ext_model_index 0 $::env(RCX_RULES)
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $work/11_final.spef

# timing on the extracted layout, in the functional mode
read_spef -corner slow $work/11_final.spef
read_spef -corner fast $work/11_final.spef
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
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER" || [string match TAPCELL* [$master getName]]} continue
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  incr cells
}
set summary [open $work/11_final_summary.txt w]
foreach line [list \
  [format "stage         final (11_final.odb), extracted" ] \
  [format "setup WNS     %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]] \
  [format "setup TNS     %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] \
  [format "hold WNS      %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]] \
  [format "cells         %d, %.1f um2 without fill and taps" $cells $cell_area]] {
  puts $line
  puts $summary $line
}
close $summary
