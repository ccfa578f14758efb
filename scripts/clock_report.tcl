# Clock tree of clk on one database, in one mode at one corner: insertion, skew and slew, and at SS in the
# functional mode also the layers of the wire above the leaf level
source flow/common.tcl

set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
set libraries [dict create ss $::env(CELL_LIBS) tt $::env(TYPICAL_CELL_LIBS) ff $::env(FAST_CELL_LIBS)]
set report_file $::env(CLOCK_REPORT)
set slew_limit $::env(CLOCK_SLEW_LIMIT)
# The release holds every clock pin 10% under the specification's limit at SS and FF, so that a metal change
# has room. TT is judged at the limit.
set slew_bar [expr {$corner in {ss ff} ? $::env(CLOCK_SLEW_BAR) : $slew_limit}]
set insertion_limit $::env(CLOCK_INSERTION_LIMIT)
set skew_limit $::env(CLOCK_SKEW_LIMIT)
set share_limit $::env(CLOCK_LAYER_SHARE)

read_db $::env(CLOCK_DB)
foreach lib [concat [dict get $libraries $corner] $::env(MACRO_LIBS)] {
  read_liberty $lib
}
set ::clock_tree_built 1
read_constraints constraints/wcc_$mode.sdc

# Parasitics come from the final extraction. Before routing, placement estimates stand in, or with
# CLOCK_PARASITICS=global_route the estimate of a global route run here with the route stage's settings, and
# the report says which.
set block [ord::get_db_block]
if {$::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
  set parasitics "extracted ($::env(CLOCK_SPEF))"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  # The trunk layers take the extracted figures of a trunk-rule wire, as in the clock stage, unless
  # TRUNK_WIRE_RC is empty, as for a database of an earlier release's flow.
  if {$::env(TRUNK_WIRE_RC) ne ""} {
    lassign $::env(TRUNK_WIRE_RC) trunk_resistance trunk_capacitance
    foreach layer {M6 M7} {
      set_layer_rc -layer $layer -resistance $trunk_resistance -capacitance $trunk_capacitance
    }
  }
  set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock M6-M7
  set_wire_rc -clock -layer M6
  if {[info exists ::env(CLOCK_PARASITICS)] && $::env(CLOCK_PARASITICS) eq "global_route"} {
    set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(ROUTE_ADJUSTMENT)
    set_global_routing_layer_adjustment M6-M7 $::env(ROUTE_TRUNK_ADJUSTMENT)
    utl::teeStringBegin
    global_route -congestion_iterations $::env(ROUTE_CONGESTION_ITERATIONS) -allow_congestion
    set dropped [lmap {line name} [regexp -all -inline -line {GRT-0273\].* for net: (\S+)} [utl::teeStringEnd]] {set name}]
    # The router's estimate divides the resistance of a wide wire by its width, while extraction with the kit's
    # rules keeps the resistance of the minimum width (run r11). The wide rule is taken off the nets in this
    # session only, so that the estimate matches extraction. The guides stay as routed.
    foreach net [$block getNets] {
      if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
      }
    }
    estimate_parasitics -global_routing
    set parasitics "estimated from a global route"
  } else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
  }
}

set lines [list "clk tree of $::env(CLOCK_DB), mode $mode, corner $corner, parasitics $parasitics" ""]
set misses 0
if {[info exists dropped]} {
  lappend lines "trunk rule taken off [llength $dropped] nets by the global route (GRT-0273)[expr {[llength $dropped] ? ": [join $dropped {, }]" : ""}]"
  incr misses [llength $dropped]
}

# clock network
# Every pin that a clock reaches on its way to the sinks, found by walking the nets forward from the port
# through buffers, inverters and clock gates.
set sinks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set sinks [get_full_name $pin] 1
}
foreach inst [macros] {
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
    if {[get_property $pin is_register_clock]} {
      dict set sinks [get_full_name $pin] 1
    }
  }
}

proc walk {port} {
  global sinks
  set pins {}
  set nets {}
  set frontier [list [get_nets $port]]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      set name [get_full_name $net]
      if {[dict exists $nets $name]} continue
      dict set nets $name $net
      foreach pin [get_pins -of_objects $net] {
        lappend pins $pin
        if {[get_property $pin direction] ne "input" || [dict exists $sinks [get_full_name $pin]]} continue
        foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
          set driven [get_nets -quiet -of_objects $output]
          if {[llength $driven]} {
            lappend next $driven
          }
        }
      }
    }
    set frontier $next
  }
  return [list $pins $nets]
}

lassign [walk clk] tree_pins tree_nets
lassign [walk pclk] apb_pins apb_nets

# insertion and skew
# Latency is the latest arrival of the rising edge at each register and macro clock pin, derates included.
# Only clk is judged. pclk drives a small tree of its own.
# In the shift mode scan_en holds every register gate open and every macro gate closed, and OpenSTA then
# passes no clock edge through either. Those sinks are counted apart there, and their slew is still judged
# below. Every macro clock pin must have an arrival in the functional mode.
set latencies {}
set untimed 0
foreach pin $tree_pins {
  set name [get_full_name $pin]
  if {![dict exists $sinks $name]} continue
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) == Inf} {
    if {$mode eq "func"} {
      lappend lines "no clock arrival at $name"
      incr misses
    } else {
      incr untimed
    }
    continue
  }
  lappend latencies [list $name $arrival]
}
if {$untimed} {
  lappend lines "$untimed sinks behind clock gates that scan_en holds open or closed carry no clock edge in OpenSTA"
}
set sink_count [llength $latencies]
set latencies [lsort -real -index 1 $latencies]
set earliest [lindex $latencies 0]
set latest [lindex $latencies end]
set insertion [lindex $latest 1]
set skew [expr {$insertion - [lindex $earliest 1]}]
set macro_count 0
foreach inst [macros] {
  foreach entry $latencies {
    if {[string match "[$inst getName]/*" [lindex $entry 0]]} {
      lappend lines [format "macro %-48s %6.1f ps" [lindex $entry 0] [lindex $entry 1]]
      incr macro_count
    }
  }
}
if {$mode eq "func" && $macro_count != [llength [macros]]} {
  lappend lines "only $macro_count of [llength [macros]] macro clock pins have a clock arrival"
  incr misses
} elseif {$macro_count != [llength [macros]]} {
  lappend lines "[expr {[llength [macros]] - $macro_count}] macro clock pins behind their closed gates are counted with the gated sinks"
}
lappend lines [format "sinks       %d (registers and macros)" $sink_count]
lappend lines [format "earliest    %6.1f ps at %s" [lindex $earliest 1] [lindex $earliest 0]]
lappend lines [format "latest      %6.1f ps at %s" $insertion [lindex $latest 0]]

# Insertion and skew are judged at SS in the functional mode, where the limits stand.
if {$corner eq "ss" && $mode eq "func"} {
  foreach {figure value limit} [list insertion $insertion $insertion_limit skew $skew $skew_limit] {
    set verdict [expr {$value <= $limit ? "met" : "MISSED"}]
    lappend lines [format "%-11s %6.1f ps, limit %s ps, %s" $figure $value $limit $verdict]
    if {$value > $limit} {
      incr misses
    }
  }
} else {
  lappend lines [format "insertion   %6.1f ps" $insertion]
  lappend lines [format "skew        %6.1f ps" $skew]
}

# slew at every pin of the tree
set worst {}
set over 0
set pin_slews {}
foreach pin [concat $tree_pins $apb_pins] {
  set slew [get_property $pin slew_max]
  if {$slew eq ""} {
    lappend lines "no slew at [get_full_name $pin]"
    incr misses
    continue
  }
  dict set pin_slews [get_full_name $pin] $slew
  if {$slew > $slew_bar} {
    incr over
    lappend lines [format "slew %6.1f ps at %s, over %s ps" $slew [get_full_name $pin] $slew_bar]
  }
  if {![llength $worst] || $slew > [lindex $worst 1]} {
    set worst [list [get_full_name $pin] $slew]
  }
}
lappend lines [format "tree pins   %d on clk, %d on pclk" [llength $tree_pins] [llength $apb_pins]]
lappend lines [format "worst slew  %6.1f ps at %s, limit %s ps, bar %s ps, %s" [lindex $worst 1] [lindex $worst 0] \
  $slew_limit $slew_bar [expr {$over ? "MISSED at $over pins" : "met"}]]
set misses [expr {$misses + $over}]

# upper nets
# A leaf net drives a register or macro clock pin. Every other net of clk, from the port to the leaf buffers
# and clock gates, is above the leaf level. Each upper net's figure is the worst slew at its loads.
set leaf {}
foreach pin $tree_pins {
  if {[dict exists $sinks [get_full_name $pin]]} {
    dict set leaf [get_full_name [get_nets -of_objects $pin]] 1
  }
}
set upper_slews {}
dict for {name net} $tree_nets {
  if {[dict exists $leaf $name]} continue
  set figure {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set pin_name [get_full_name $pin]
    if {[dict exists $pin_slews $pin_name] && (![llength $figure] || [dict get $pin_slews $pin_name] > [lindex $figure 0])} {
      set figure [list [dict get $pin_slews $pin_name] $pin_name]
    }
  }
  if {[llength $figure]} {
    dict set upper_slews $name $figure
  }
}

# The clock stage's figures for the upper nets, from a global route of its database, are held against this
# layout's, net by net: the stage splits and sizes the tree on them.
set compare [expr {[info exists ::env(CLOCK_STAGE_TABLE)] && $::env(CLOCK_STAGE_TABLE) ne ""}]
set stage_slews {}
if {$compare} {
  if {![file exists $::env(CLOCK_STAGE_TABLE)]} {
    lappend lines "no clock stage figures in $::env(CLOCK_STAGE_TABLE)"
    incr misses
  } else {
    set handle [open $::env(CLOCK_STAGE_TABLE)]
    foreach line [lrange [split [string trim [read $handle]] \n] 1 end] {
      lassign [split $line \t] name figure
      if {![string is double -strict $figure]} {
        lappend lines "unreadable line in $::env(CLOCK_STAGE_TABLE): $line"
        incr misses
        continue
      }
      dict set stage_slews $name $figure
    }
    close $handle
  }
}
set table [list [join {net slew_ps pin stage_ps difference_ps} \t]]
set apart 0
set largest {}
foreach name [lsort [dict keys $upper_slews]] {
  lassign [dict get $upper_slews $name] figure pin
  set row [list $name [format %.1f $figure] $pin]
  if {$compare} {
    if {![dict exists $stage_slews $name]} {
      lappend row - -
      lappend lines "upper net $name has no clock stage figure"
      incr apart
    } else {
      set difference [expr {$figure - [dict get $stage_slews $name]}]
      lappend row [format %.1f [dict get $stage_slews $name]] [format %+.1f $difference]
      if {abs($difference) > $::env(CLOCK_CORRELATION)} {
        lappend lines [format "upper net %s: %.1f ps against %.1f ps at the clock stage, %+.1f ps" $name $figure \
          [dict get $stage_slews $name] $difference]
        incr apart
      }
      if {![llength $largest] || abs($difference) > abs([lindex $largest 1])} {
        set largest [list $name $difference]
      }
    }
  }
  lappend table [join $row \t]
}
if {$compare} {
  foreach name [dict keys $stage_slews] {
    if {![dict exists $upper_slews $name]} {
      lappend lines "clock stage net $name is no upper net here"
      incr apart
    }
  }
  lappend lines [format "upper nets  %d, largest difference from the clock stage %+.1f ps on %s, limit %s ps, %s" \
    [dict size $upper_slews] [lindex $largest 1] [lindex $largest 0] $::env(CLOCK_CORRELATION) \
    [expr {$apart ? "MISSED on $apart nets" : "met"}]]
  incr misses $apart
}
if {[info exists ::env(CLOCK_NET_TABLE)] && $::env(CLOCK_NET_TABLE) ne ""} {
  set handle [open $::env(CLOCK_NET_TABLE) w]
  puts $handle [join $table \n]
  close $handle
}

# wire layers above the leaf level
# Every upper net routes on M6 and M7 at the trunk rule's width. Its wire on M1 to M5 counts as pin access
# where it lies within CLOCK_PIN_ACCESS um of the outline of a cell that one of the net's pins belongs to (or
# of the port's pin), the via stack and the jog that reach the pin, and every other length off M6 and M7 is a
# run off the trunk layers, listed by net and place. The share counts all the upper wire, pin access included, with pin access given apart.
# After a global route only, the guides are read instead. A guide covers whole routing cells, and every pin
# has one on each layer from M1 to the trunk layers, so a low guide counts as pin access where it holds one of
# the net's pins. Guides are no measure of the routed share, so the check then fails, and its table serves to
# judge a tree before the detailed route.
if {$corner eq "ss" && $mode eq "func"} {
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round($::env(CLOCK_PIN_ACCESS) * $dbu)}]
  set rule [$block findNonDefaultRule clock_trunk]
  if {$rule eq "NULL"} {
    error "the database has no clock_trunk rule"
  }
  set rule_width {}
  foreach layer {M6 M7} {
    set layer_rule [$rule getLayerRule [[ord::get_db_tech] findLayer $layer]]
    dict set rule_width $layer [$layer_rule getWidth]
  }
  set layer_lengths {}
  set access 0
  set runs {}
  set narrow {}
  set path_iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set upper_nets 0
  set upper_pins 0
  set unrouted {}
  set guided 0

  # Returns the length of a shape along its run that lies within reach of the pin boxes.
  proc covered {box horizontal boxes} {
    lassign $box x0 y0 x1 y1
    set spans {}
    foreach pin $boxes {
      lassign $pin px0 py0 px1 py1
      if {$px0 > $x1 || $px1 < $x0 || $py0 > $y1 || $py1 < $y0} continue
      if {$horizontal} {
        lappend spans [list [expr {max($x0, $px0)}] [expr {min($x1, $px1)}]]
      } else {
        lappend spans [list [expr {max($y0, $py0)}] [expr {min($y1, $py1)}]]
      }
    }
    set length 0
    set reached {}
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span from to
      if {[llength $reached] && $from <= [lindex $reached 1]} {
        lset reached 1 [expr {max([lindex $reached 1], $to)}]
      } else {
        if {[llength $reached]} {
          incr length [expr {[lindex $reached 1] - [lindex $reached 0]}]
        }
        set reached [list $from $to]
      }
    }
    if {[llength $reached]} {
      incr length [expr {[lindex $reached 1] - [lindex $reached 0]}]
    }
    return $length
  }

  dict for {name net} $tree_nets {
    if {[dict exists $leaf $name]} continue
    incr upper_nets
    set db_net [sta::sta_to_db_net $net]
    set pin_boxes {}
    foreach iterm [$db_net getITerms] {
      set box [[$iterm getInst] getBBox]
      lappend pin_boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
        [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    }
    foreach bterm [$db_net getBTerms] {
      set box [$bterm getBBox]
      lappend pin_boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
        [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    }
    incr upper_pins [llength $pin_boxes]
    set wire [$db_net getWire]
    if {$wire eq "NULL" && [llength [$db_net getGuides]]} {
      incr guided
      foreach guide [$db_net getGuides] {
        set box [$guide getBox]
        set layer [[$guide getLayer] getName]
        set length [expr {max([$box dx], [$box dy])}]
        dict incr layer_lengths $layer $length
        if {$layer in {M6 M7}} continue
        set held 0
        foreach iterm [$db_net getITerms] {
          set pin [$iterm getBBox]
          if {[$pin xMin] <= [$box xMax] && [$pin xMax] >= [$box xMin] && [$pin yMin] <= [$box yMax] && [$pin yMax] >= [$box yMin]} {
            set held 1
            break
          }
        }
        foreach bterm [$db_net getBTerms] {
          set pin [$bterm getBBox]
          if {[$pin xMin] <= [$box xMax] && [$pin xMax] >= [$box xMin] && [$pin yMin] <= [$box yMax] && [$pin yMax] >= [$box yMin]} {
            set held 1
          }
        }
        if {$held} {
          incr access $length
        } else {
          lappend runs [list $name $layer $length [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      continue
    }
    if {$wire eq "NULL"} {
      lappend unrouted $name
      continue
    }
    $path_iterator begin $wire
    while {[$path_iterator getNextPath $path]} {
      while {[$path_iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} continue
        set layer [[$shape getTechLayer] getName]
        set width [expr {min([$shape getDX], [$shape getDY])}]
        set length [expr {max([$shape getDX], [$shape getDY]) - $width}]
        dict incr layer_lengths $layer $length
        set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        if {$layer in {M6 M7}} {
          if {$width < [dict get $rule_width $layer]} {
            lappend narrow [list $name $layer $width $length {*}$box]
          }
          continue
        }
        # The run's own length lies between the centres of its two ends.
        set horizontal [expr {[$shape getDX] >= [$shape getDY]}]
        set half [expr {$width / 2}]
        if {$horizontal} {
          set centre_line [list [expr {[$shape xMin] + $half}] [$shape yMin] [expr {[$shape xMax] - $half}] [$shape yMax]]
        } else {
          set centre_line [list [$shape xMin] [expr {[$shape yMin] + $half}] [$shape xMax] [expr {[$shape yMax] - $half}]]
        }
        set near [covered $centre_line $horizontal $pin_boxes]
        incr access $near
        if {$length - $near > 0} {
          lappend runs [list $name $layer [expr {$length - $near}] {*}$box]
        }
      }
    }
  }
  set total 0
  set upper 0
  foreach {layer length} $layer_lengths {
    incr total $length
    if {$layer in {M6 M7}} {
      incr upper $length
    }
  }
  set off 0
  foreach run $runs {
    incr off [lindex $run 2]
  }

  # Runs under the M9 straps are told apart: the rails' via stacks there leave M6 pads of both supplies, 0.27 um
  # apart in y, and no M6 track clears both by the trunk rule's spacing.
  set straps {}
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
          lappend straps [list [$box xMin] [$box xMax]]
        }
      }
    }
  }
  set under 0
  set under_length 0
  foreach run $runs {
    lassign $run name layer length x0 y0 x1 y1
    foreach strap $straps {
      if {$x0 <= [lindex $strap 1] && $x1 >= [lindex $strap 0]} {
        incr under
        incr under_length $length
        break
      }
    }
  }
  set what [expr {$guided ? "global-route guides" : "routed"}]
  set layer_lines [list "clk wire above the leaf level, $upper_nets nets with $upper_pins pins, $what in $::env(CLOCK_DB)" ""]
  lappend layer_lines [format "%-6s %10s %7s" layer um share]
  foreach layer [lsort [dict keys $layer_lengths]] {
    set length [dict get $layer_lengths $layer]
    lappend layer_lines [format "%-6s %10.1f %6.1f%%" $layer [um $length] [expr {100.0 * $length / max($total, 1)}]]
  }
  lappend layer_lines "" [format "pin access %10.1f um on M1 to M5, within %s um of a pin of the net" [um $access] $::env(CLOCK_PIN_ACCESS)]
  lappend layer_lines [format "runs off   %10.1f um on M1 to M5 beyond pin access, %d runs on %d nets" [um $off] [llength $runs] \
    [llength [lsort -unique [lmap run $runs {lindex $run 0}]]]]
  lappend layer_lines [format "           %10.1f um of them in %d runs under the M9 straps" [um $under_length] $under]
  foreach run [lsort -integer -decreasing -index 2 $runs] {
    lassign $run name layer length x0 y0 x1 y1
    lappend layer_lines [format "  %-44s %s %7.2f um at %.2f %.2f to %.2f %.2f" $name $layer [um $length] [um $x0] [um $y0] [um $x1] [um $y1]]
  }
  lappend layer_lines [format "narrow     %d shapes on M6 and M7 under the trunk rule's width" [llength $narrow]]
  foreach shape [lrange $narrow 0 19] {
    lassign $shape name layer width length x0 y0 x1 y1
    lappend layer_lines [format "  %-44s %s %.3f um wide, %.2f um at %.2f %.2f" $name $layer [um $width] [um $length] [um $x0] [um $y0]]
  }
  if {[llength $unrouted]} {
    lappend layer_lines "no routed wire on [llength $unrouted] nets: [join [lrange $unrouted 0 4] {, }][expr {[llength $unrouted] > 5 ? ", ..." : ""}]"
  }
  if {$total == 0 || [llength $unrouted]} {
    lappend layer_lines "" "M6 and M7 share: cannot be measured, FAILED"
    incr misses
  } elseif {$guided} {
    set share [expr {100.0 * $upper / $total}]
    lappend layer_lines "" [format "M6 and M7 share of the guides: %.1f%% of %.1f um; the routed share is not measured, FAILED" \
      $share [um $total]]
    incr misses
  } else {
    set share [expr {100.0 * $upper / $total}]
    set verdict [expr {$share >= $share_limit ? "met" : "MISSED"}]
    lappend layer_lines "" [format "M6 and M7 share: %.1f%% of %.1f um, %.1f%% without pin access, limit %s%%, %s" $share [um $total] \
      [expr {100.0 * $upper / max($total - $access, 1)}] $share_limit $verdict]
    if {$share < $share_limit} {
      incr misses
    }
    lappend layer_lines [format "trunk layers: %s" [expr {[llength $runs] || [llength $narrow] ? "MISSED, [llength $runs] runs off M6 and M7 beyond pin access and [llength $narrow] narrow shapes" : "met, every upper net on M6 and M7 at the rule's width beyond pin access"}]]
    incr misses [expr {[llength $runs] + [llength $narrow]}]
  }
  set handle [open $::env(CLOCK_LAYER_REPORT) w]
  puts $handle [join $layer_lines \n]
  close $handle
  lappend lines "" {*}$layer_lines
}

lappend lines "" [expr {$misses ? "FAILED, $misses misses" : "PASSED"}]
set handle [open $report_file w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
if {$misses} {
  exit 1
}
