# Clock tree of clk on one database, in one mode at one corner: insertion, skew and slew, and at SS in the
# functional mode also the layers of the wire above the leaf level
source flow/common.tcl

set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
set libraries [dict create ss $::env(CELL_LIBS) tt $::env(TYPICAL_CELL_LIBS) ff $::env(FAST_CELL_LIBS)]
set report_file $::env(CLOCK_REPORT)
set slew_limit $::env(CLOCK_SLEW_LIMIT)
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
  set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock M6-M7
  set_wire_rc -clock -layer M6
  if {[info exists ::env(CLOCK_PARASITICS)] && $::env(CLOCK_PARASITICS) eq "global_route"} {
    set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(ROUTE_ADJUSTMENT)
    global_route -congestion_iterations 10 -allow_congestion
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
# In the shift mode the macro gates are closed, so the macro clock pins alone may have no arrival there. They
# are counted apart, and their slew is still judged below. Every register needs an arrival in both modes.
set macro_pins {}
foreach inst [macros] {
  lappend macro_pins "[$inst getName]/*"
}
set latencies {}
set untimed 0
foreach pin $tree_pins {
  set name [get_full_name $pin]
  if {![dict exists $sinks $name]} continue
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) == Inf} {
    set macro_pin 0
    foreach pattern $macro_pins {
      if {[string match $pattern $name]} {
        set macro_pin 1
      }
    }
    if {$mode eq "func" || !$macro_pin} {
      lappend lines "no clock arrival at $name"
      incr misses
    } else {
      incr untimed
    }
    continue
  }
  lappend latencies [list $name $arrival]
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
  lappend lines "$untimed macro clock pins behind their closed gates carry no clock edge"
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
foreach pin [concat $tree_pins $apb_pins] {
  set slew [get_property $pin slew_max]
  if {$slew eq ""} {
    lappend lines "no slew at [get_full_name $pin]"
    incr misses
    continue
  }
  if {$slew > $slew_limit} {
    incr over
    lappend lines [format "slew %6.1f ps at %s, over %s ps" $slew [get_full_name $pin] $slew_limit]
  }
  if {![llength $worst] || $slew > [lindex $worst 1]} {
    set worst [list [get_full_name $pin] $slew]
  }
}
lappend lines [format "tree pins   %d on clk, %d on pclk" [llength $tree_pins] [llength $apb_pins]]
lappend lines [format "worst slew  %6.1f ps at %s, limit %s ps, %s" [lindex $worst 1] [lindex $worst 0] $slew_limit \
  [expr {$over ? "MISSED at $over pins" : "met"}]]
set misses [expr {$misses + $over}]

# wire layers above the leaf level
# A leaf net drives a register or macro clock pin. Every other net of the tree, from the port to the leaf
# buffers and clock gates, is above the leaf level and counts here, with its routed length on each layer.
# After a global route only, the guides are listed instead. A guide covers whole routing cells, and every pin
# has one on each layer from M1 to the trunk layers, so guides are no measure of the routed share: the check
# then fails, and the table serves to compare trees.
if {$corner eq "ss" && $mode eq "func"} {
  set leaf {}
  foreach pin $tree_pins {
    if {[dict exists $sinks [get_full_name $pin]]} {
      dict set leaf [get_full_name [get_nets -of_objects $pin]] 1
    }
  }
  set layer_lengths {}
  set path_iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set upper_nets 0
  set upper_pins 0
  set unrouted {}
  set guided 0
  dict for {name net} $tree_nets {
    if {[dict exists $leaf $name]} continue
    incr upper_nets
    set db_net [sta::sta_to_db_net $net]
    incr upper_pins [expr {[llength [$db_net getITerms]] + [llength [$db_net getBTerms]]}]
    set wire [$db_net getWire]
    if {$wire eq "NULL" && [llength [$db_net getGuides]]} {
      foreach guide [$db_net getGuides] {
        dict incr layer_lengths [[$guide getLayer] getName] [expr {max([[$guide getBox] dx], [[$guide getBox] dy])}]
      }
      incr guided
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
  set what [expr {$guided ? "global-route guides" : "routed"}]
  set layer_lines [list "clk wire above the leaf level, $upper_nets nets with $upper_pins pins, $what in $::env(CLOCK_DB)" ""]
  lappend layer_lines [format "%-6s %10s %7s" layer um share]
  foreach layer [lsort [dict keys $layer_lengths]] {
    set length [dict get $layer_lengths $layer]
    lappend layer_lines [format "%-6s %10.1f %6.1f%%" $layer [um $length] [expr {100.0 * $length / max($total, 1)}]]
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
    lappend layer_lines "" [format "M6 and M7 share: %.1f%% of %.1f um, limit %s%%, %s" $share [um $total] $share_limit $verdict]
    if {$share < $share_limit} {
      incr misses
    }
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
