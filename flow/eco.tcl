# ECO on the routed database: repair of what is left on extracted parasitics, and an incremental route
source flow/common.tcl

read_db $work/10_route.odb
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

set block [ord::get_db_block]
set rule [$block findNonDefaultRule clock_trunk]
set trunk_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  set layer_rule [$rule getLayerRule $layer]
  if {$layer_rule ne "NULL" && [$layer_rule getWidth] > [$layer getWidth]} {
    lappend trunk_layers [$layer getName]
  }
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock [lindex $trunk_layers 0]-[lindex $trunk_layers end]
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(ROUTE_ADJUSTMENT)

proc extract {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::work/$name.spef
  read_spef -corner slow $::work/$name.spef
  read_spef -corner fast $::work/$name.spef
}

proc figures {} {
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $::work/10_eco_electrical.rpt
  set handle [open $::work/10_eco_electrical.rpt]
  set electrical [regexp -all {VIOLATED} [read $handle]]
  close $handle
  return [list [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] $electrical]
}

proc record {line} {
  puts $line
  set handle [open $::work/10_eco_summary.txt a]
  puts $handle $line
  close $handle
}
file delete $work/10_eco_summary.txt

# what is left after routing, on the parasitics that the route stage extracted
define_process_corner -ext_model_index 0 $::env(RCX_RULES)
read_spef -corner slow $work/10_route.spef
read_spef -corner fast $work/10_route.spef

# net names
# The clock stage names each split buffer and its output net alike (clk_split_N). A Verilog module has one
# namespace for nets and instances, so such a net is renamed before any netlist is written. The
# parasitics are read first, by the old names.
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
    incr renamed
  }
}
puts "$renamed nets renamed apart from the instance of the same name"

# dead buffers and ties
# Synthesis drives each tied scan_out through a buffer from a tie cell. The scan stage moves the port to the
# last flop of its chain and leaves the buffer on a net of the port's old name, which a Verilog netlist reads
# as a second driver of the port. Buffers, inverters and ties that drive nothing are removed with their nets.
proc drives_nothing {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]]} {
      return 0
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        return 0
      }
    }
  }
  return 1
}
set removable {}
set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set name [$master getName]
    if {![dict exists $removable $name]} {
      set cell [lindex [get_lib_cells -quiet */$name] 0]
      dict set removable $name [expr {$cell ne "" && ([string match TIE* $name] || [get_property $cell is_buffer] || [get_property $cell is_inverter])}]
    }
    if {![dict get $removable $name]} continue
    if {![drives_nothing $inst]} continue
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        lappend nets [$iterm getNet]
      }
    }
    puts "removed [$master getName] [$inst getName], which drives nothing"
    odb::dbInst_destroy $inst
    foreach net $nets {
      if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
      }
    }
    incr removed
    set found 1
  }
}
puts "$removed buffers, inverters and ties that drive nothing removed"

# scan_out gating
# Once the chains are stitched, each scan_out shows the last flop of its chain, while the interface holds
# scan_out at 0 in functional use. An AND of the chain and scan_en therefore goes in front of each port's
# output buffer, halfway between the buffer and the chain's last flop. Gated with test_mode instead,
# scan_out would also show the chains in the reset bypass tests, which run with test_mode high and scan_en
# low. Placed on the buffer itself, two of the nine gates were left open by the router in run r10.
set gate_master [[ord::get_db] findMaster $::env(SCAN_OUT_GATE)]
set enable_net [[$block findBTerm scan_en] getNet]
while {[llength [$enable_net getITerms]] == 1} {
  set input_buffer [[lindex [$enable_net getITerms] 0] getInst]
  set cell [lindex [get_lib_cells -quiet */[[$input_buffer getMaster] getName]] 0]
  if {$cell eq "" || ![get_property $cell is_buffer]} break
  set enable_net [[$input_buffer getFirstOutput] getNet]
}
set gated 0
set inserted {}
foreach bterm [$block getBTerms] {
  if {![string match {scan_out\[*\]} [$bterm getName]]} continue
  set port_buffer [[[$bterm getNet] getFirstOutput] getInst]
  set cell [lindex [get_lib_cells -quiet */[[$port_buffer getMaster] getName]] 0]
  if {$cell eq "" || ![get_property $cell is_buffer]} {
    error "[$bterm getName] is not driven by an output buffer"
  }
  foreach iterm [$port_buffer getITerms] {
    if {[$iterm isInputSignal]} {
      set buffer_input $iterm
    }
  }
  set chain_net [$buffer_input getNet]
  set last_flop [[$chain_net getFirstOutput] getInst]
  set gated_net [odb::dbNet_create $block scan_out_gated_$gated]
  $buffer_input disconnect
  $buffer_input connect $gated_net
  set gate [odb::dbInst_create $block $gate_master scan_out_gate_$gated]
  [$gate findITerm A] connect $chain_net
  [$gate findITerm B] connect $enable_net
  [$gate findITerm Y] connect $gated_net
  lassign [$port_buffer getLocation] buffer_x buffer_y
  lassign [$last_flop getLocation] flop_x flop_y
  $gate setLocation [expr {($buffer_x + $flop_x) / 2}] [expr {($buffer_y + $flop_y) / 2}]
  $gate setPlacementStatus PLACED
  dict set inserted [$gate getName] 1
  incr gated
}
if {$gated != 9} {
  error "gated $gated scan_out ports, expected 9"
}
puts "$gated scan_out ports gated with [$enable_net getName]"

lassign [figures] setup hold electrical
record [format "routed      setup WNS %7.1f ps, hold WNS %6.1f ps, %d slew, capacitance and fanout violations" $setup $hold $electrical]

# repair
# Every cell is recorded first, so that afterwards the new, resized and moved ones are known. Only their nets
# lose their wires and are routed again.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
global_route -start_incremental
# Routing every wire again after the repair moved slack and slew: from 0 ps setup margin and 5% slew
# margin, run r10 ended at -9.2 ps and 22 pins over the slew limit. The margins are set to absorb that.
repair_design -slew_margin 15 -cap_margin 15
repair_timing -setup -setup_margin 15
repair_timing -hold -hold_margin 5

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict exists $inserted $name]
      || [dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
# Unchanged cells are locked, so the legalizer moves only the new and resized ones.
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
global_connect

set touched {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  odb::dbWire_destroy [$net getWire]
}
record "[llength $changed] cells new, resized or moved, [dict size $touched] nets routed again"
global_route -end_incremental -congestion_report_file $work/10_eco_congestion.rpt

# detailed route
# An incremental detailed route stopped in run r09 with DRT-1231 (a pin without access point) on a net that
# the ECO had not touched, and a second detailed_route in the same session kept the first one's markers and
# stalled at 2,606 violations. Every signal wire is therefore destroyed, and the block is routed again from
# its guides, which took 40 minutes in run r09 against 42 for the first route.
set destroyed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
record "$destroyed signal wires destroyed, the block is routed again from its guides"

# trunk width
# The kit's deck forbids a wire width across the preferred direction of an even multiple of the minimum
# (M6.W.3 and M7.W.3), so the double-width trunk rule of the clock stage broke it at every wire end (231
# markers in the sampled windows of run r10). The rule is widened to three times the minimum for this route.
foreach layer_name $trunk_layers {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  [$rule getLayerRule $layer] setWidth [expr {3 * [$layer getWidth]}]
}
record "clock_trunk rule widened to three times the minimum width on $trunk_layers"
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $work/10_eco_drc.rpt -droute_end_iter $::env(ROUTE_END_ITERATION) -verbose 1
set_thread_count $::env(THREADS)
set violations [drt::detailed_route_num_drvs]
write_db $work/10_eco.odb

extract 10_eco_after
lassign [figures] setup hold electrical
record [format "after ECO   setup WNS %7.1f ps, hold WNS %6.1f ps, %d slew, capacitance and fanout violations, %d routing violations" \
  $setup $hold $electrical $violations]
if {$violations} {
  error "the ECO route left $violations violations, see $work/10_eco_drc.rpt"
}
