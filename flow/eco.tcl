# ECO on the routed database: repair on the route's extracted parasitics, and a detailed route of the nets
# that the repair touched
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
# The port budgets count from the mean clock arrival at the registers, which the constraints measure when they
# are read. So they are read again whenever the parasitics change: read before the route's extraction, they
# measured it without the wires and put port paths 19 ps on the optimistic side (run r17, par_q_ready to
# par_q_data[242]: +16.0 ps here, -3.1 ps in sign-off, -3.8 ps here with the constraints read after the SPEF).
# The constraint files set plain variables, so they are read at the global level.
proc constrain {} {
  uplevel #0 {
    read_constraints $::env(SDC_FUNC)
    free_test_inputs
    # The test inputs are free so that repair also sees the shift paths into the scan inputs. The paths that
    # start at scan_en and test_mode belong to the shift mode at 10 ns, so this run does not time them against
    # the functional period. No constraint file carries this.
    set_false_path -from [get_ports {scan_en test_mode}]
  }
}
constrain

# net names
# A Verilog module has one namespace for nets and instances, so write_verilog turns a net named like an
# instance into a bad netlist. The clock stage names its split nets apart; the ECO only checks.
set block [ord::get_db_block]
set shared {}
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    lappend shared [$net getName]
  }
}
if {[llength $shared]} {
  error "[llength $shared] nets share an instance's name, such as [lrange $shared 0 4]"
}

# layers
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
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(ROUTE_ADJUSTMENT)

proc record {line} {
  puts $line
  set handle [open $::work/10_eco_summary.txt a]
  puts $handle $line
  close $handle
}
file delete $work/10_eco_summary.txt

proc violators {check} {
  set report $::work/10_eco[string map {- _} $check].rpt
  report_check_types $check -violators > $report
  set handle [open $report]
  set count [regexp -all {VIOLATED} [read $handle]]
  close $handle
  return $count
}

proc figures {tag label} {
  set figures [dict create \
    setup [sta::time_sta_ui [sta::worst_slack_cmd max]] \
    setup_total [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    hold [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    hold_total [sta::time_sta_ui [sta::total_negative_slack_cmd min]] \
    slew [violators -max_slew] \
    capacitance [violators -max_capacitance] \
    fanout [violators -max_fanout]]
  record [format "%-15s setup WNS %6.1f ps, TNS %8.1f ps, hold WNS %6.1f ps, TNS %7.1f ps,\
    %d slew, %d capacitance, %d fanout violations" $label {*}[dict values $figures]]

  # worst setup paths, and those from frag_out_ready, whose fan-out to the egress load enables is the longest
  set report $::work/10_eco_setup_$tag.rpt
  report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 > $report
  report_checks -path_delay max -from [get_ports frag_out_ready] -fields {slew cap fanout} -digits 1 >> $report
  return $figures
}

proc needs_repair {figures} {
  dict with figures {
    return [expr {$setup < 0 || $hold < 0 || $slew + $capacitance + $fanout > 0}]
  }
}

# Nets whose wire ends on a global-routing cell edge on one of the net's own pins. The router cuts its wires at
# those edges, and ASAP7's scan flops have SI, SE and D bars on M2 that a wire may cross there. An incremental
# detailed route keeps such a net as routed, and a routing window whose edge is that cell edge finds the wire
# end on the pin but none of the pin's access points inside the window: it stops with DRT-1231 on a net that
# the ECO did not touch. Such nets are routed again with the touched ones.
proc pin_edge_nets {} {
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  set edges_x {}
  foreach x [$grid getGridX] {
    dict set edges_x $x 1
  }
  set edges_y {}
  foreach y [$grid getGridY] {
    dict set edges_y $y 1
  }
  set pin_layers {}
  set decoder [odb::dbWireDecoder]
  set found {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue

    # path ends with their layer
    set ends {}
    set last {}
    set layer {}
    $decoder begin [$net getWire]
    while {1} {
      set opcode [$decoder next]
      if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
        set point [list {*}[lrange [$decoder getPoint] 0 1] $layer]
        if {$last eq ""} {
          lappend ends $point
        }
        set last $point
      } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
        set via [$decoder getTechVia]
        set bottom [[$via getBottomLayer] getName]
        set layer [expr {$layer eq $bottom ? [[$via getTopLayer] getName] : $bottom}]
      } elseif {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                                   $odb::dbWireDecoder_END_DECODE]} {
        if {$last ne ""} {
          lappend ends $last
        }
        set last {}
        if {$opcode == $odb::dbWireDecoder_END_DECODE} break
        set layer [[$decoder getLayer] getName]
      }
    }

    foreach end $ends {
      lassign $end x y layer
      if {![dict exists $edges_x $x] && ![dict exists $edges_y $y]} continue
      foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} continue
        set mterm [$iterm getMTerm]
        set key [[$mterm getMaster] getName]/[$mterm getName]
        if {![dict exists $pin_layers $key]} {
          dict set pin_layers $key {}
          foreach mpin [$mterm getMPins] {
            foreach shape [$mpin getGeometry] {
              if {[$shape getTechLayer] ne "NULL"} {
                dict set pin_layers $key [[$shape getTechLayer] getName] 1
              }
            }
          }
        }
        if {[dict exists $pin_layers $key $layer]} {
          dict set found [$net getName] $net
        }
      }
    }
  }
  return $found
}

# Load pins that repair_design leaves over the slew limit. It judges a rebuffered net by its Steiner estimate,
# which is faster than the route's wire, so a long two-pin net keeps its slew: in run r16, a BUFx10 drove one
# OA21 59 um away at 85.4 ps after both rounds. Each such net gets a buffer halfway between its driver and the
# centre of its slow loads, which then drives only those loads.
proc split_slow_wires {} {
  set report $::work/10_eco_slow_wires.rpt
  report_check_types -max_slew -violators > $report
  set handle [open $report]
  set lines [split [read $handle] "\n"]
  close $handle
  set loads {}
  foreach line $lines {
    if {![string match "*VIOLATED*" $line]} continue
    set pin [get_pins -quiet [lindex $line 0]]
    if {$pin eq "" || [get_property $pin direction] ne "input"} continue
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    dict lappend loads [$net getName] [list $pin $iterm]
  }
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set count 0
  dict for {net_name found} $loads {
    set net [$block findNet $net_name]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} continue
    lassign [$driver getAvgXY] ok dx dy
    set sx 0
    set sy 0
    set pins {}
    foreach pair $found {
      lassign $pair pin iterm
      lassign [$iterm getAvgXY] ok x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
      lappend pins $pin
    }
    set x [expr {($dx + $sx / [llength $found]) / 2.0 / $units}]
    set y [expr {($dy + $sy / [llength $found]) / 2.0 / $units}]
    # Without the names given, insert_buffer crashed while it made one up; it appends a number to these.
    insert_buffer -buffer_cell $::env(ECO_WIRE_BUFFER) -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins \
      -location [list $x $y] -buffer_name eco_wire -net_name eco_wire_net
    incr count
  }
  puts "split_slow_wires: $count nets buffered halfway"
}

# Decap cells around the new and resized cells are removed before legalization, since the decap stage left
# only six free sites at the end of each free interval and a wire buffer of the ECO is wider. In the first
# ECO trial on run r22's route, 15 of them found no site and detailed placement failed (DPL-0036). Decap cells
# carry no wires, so taking one out changes no route. Each changed cell clears a window MARGIN um wider than
# itself on both sides, in its own row and the rows next to it.
proc clear_decap {changed margin} {
  set block [ord::get_db_block]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set reach [expr {round($margin * [$block getDbUnitsPerMicron])}]
  set decaps {}
  foreach inst [$block getInsts] {
    if {[string match DECAP* [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      dict lappend decaps [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
  }
  set removed 0
  foreach inst $changed {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $reach}]
    set x1 [expr {[$box xMax] + $reach}]
    set row_y [expr {[$box yMin] - ([$box yMin] - [[$block getCoreArea] yMin]) % $row_height}]
    foreach y [list [expr {$row_y - $row_height}] $row_y [expr {$row_y + $row_height}]] {
      if {![dict exists $decaps $y]} continue
      set kept {}
      foreach entry [dict get $decaps $y] {
        lassign $entry low high decap
        if {$high > $x0 && $low < $x1} {
          odb::dbInst_destroy $decap
          incr removed
        } else {
          lappend kept $entry
        }
      }
      dict set decaps $y $kept
    }
  }
  return $removed
}

proc cell_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# One round: repair, legalization of the cells that repair changed, and a detailed route of their nets.
proc eco_round {round} {
  set start [clock seconds]
  set block [ord::get_db_block]
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [cell_state $inst]
  }

  # repair
  global_route -start_incremental
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
  split_slow_wires
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
  # The setup margin also bounds hold repair. Without it, a hold buffer went in right after the frag_out_ready
  # port for 0.5 ps of hold at frag_out_valid_q, and took 26 ps from every path of the ready fan-out.
  repair_timing -hold -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN)

  # legalization of the changed cells
  # Unchanged cells are locked, so the legalizer moves only the new and resized ones. A failed legalization
  # clears decap over a three times wider window and tries again.
  set locked {}
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [cell_state $inst]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    } else {
      lappend changed $inst
    }
  }
  set margin 2.0
  for {set attempt 1} {1} {incr attempt} {
    set removed [clear_decap $changed $margin]
    record [format "round %d: %d decap cells removed around %d changed cells, %.0f um on each side" \
      $round $removed [llength $changed] $margin]
    if {![catch {detailed_placement} message]} break
    if {$attempt == 3} {
      error "round $round: detailed placement failed three times: $message"
    }
    set margin [expr {$margin * 3}]
  }
  global_route -end_incremental -congestion_report_file $::work/10_eco_congestion.rpt
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect

  # nets routed again
  # The incremental global route has already removed the wires of the nets whose pins changed or moved.
  set touched {}
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [cell_state $inst]} continue
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  set pin_edge [dict remove [pin_edge_nets] {*}[dict keys $touched]]

  # The clock nets of the trunk rule are routed again too. An incremental detailed route keeps the wires of the
  # nets that it does not route, and it held the nets that it routed beside a kept 0.096 um trunk wire to the
  # default spacing, where the kit's table asks 0.072 um of any neighbour of a wire that wide: in run r16 the
  # sign-off route check found 119 M6 and 16 M7 spacing violations between the ECO's nets and clock nets, and
  # none on the route before the ECO. A spacing rule on the ECO's own nets (ECO trial on r16's route) stalled at
  # 19 violations of that rule on M6 and M7. Routed together, as in the route stage, the trunk nets keep their
  # rule against every neighbour; the leaf nets, which carry the default rule, stay as they are.
  set trunk {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
      dict set trunk [$net getName] $net
    }
  }
  set trunk [dict remove $trunk {*}[dict keys $touched] {*}[dict keys $pin_edge]]

  dict for {name net} [dict merge $touched $pin_edge $trunk] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  record "round $round: $changed cells new, resized or moved, [dict size $touched] nets touched,\
    [dict size $pin_edge] more with a wire end on a pin at a routing cell edge, [dict size $trunk] trunk-rule clock nets"

  # detailed route
  set_thread_count $::env(ROUTE_THREADS)
  detailed_route -output_drc $::work/10_eco_drc.rpt -droute_end_iter $::env(ROUTE_END_ITERATION) -verbose 1
  set_thread_count $::env(THREADS)
  set violations [drt::detailed_route_num_drvs]
  record "round $round: $violations routing violations after [expr {([clock seconds] - $start) / 60}] minutes"

  # Extraction drops the router's patches from memory, so the database is written first.
  write_db $::work/10_eco_round$round.odb
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::work/10_eco_after.spef
  read_spef -reduce -corner slow $::work/10_eco_after.spef
  read_spef -reduce -corner fast $::work/10_eco_after.spef
  constrain
  if {$violations} {
    error "round $round left $violations routing violations, see $::work/10_eco_drc.rpt"
  }
}

# parasitics
# Reduced, the route's extraction stands for every net that repair leaves alone. read_spef sets no parasitics
# source, so repair would time the nets that it changes without their wires (EST-0027). With placement as the
# source it estimates just those nets from their Steiner trees. Global routing as the source crashed repair_design
# inside the global router on this routed database (signal 11 in getPinGridPositions).
define_process_corner -ext_model_index 0 $::env(RCX_RULES)
read_spef -reduce -corner slow $work/10_route.spef
read_spef -reduce -corner fast $work/10_route.spef
constrain
est::set_parasitics_src placement

set figures [figures routed routed]
set round 0
while {$round < $::env(ECO_ROUNDS) && [needs_repair $figures]} {
  incr round
  eco_round $round
  set figures [figures round$round "after round $round"]
}

if {$round} {
  file rename -force $work/10_eco_round$round.odb $work/10_eco.odb
} else {
  write_db $work/10_eco.odb
  file copy -force $work/10_route.spef $work/10_eco_after.spef
}
