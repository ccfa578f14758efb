# Refill read repeat in metal only: spare cells of release 1.2's final database wired as the repeat logic
source flow/common.tcl

read_db $::env(ECO_START)
define_corners slow fast
foreach lib [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(FAST_CELL_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -corner fast $lib
}
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

set summary_file $::env(ECO_WORK)/eco_summary.txt
file delete $summary_file
proc record {line} {
  puts $line
  set handle [open $::summary_file a]
  puts $handle $line
  close $handle
}

# queries
proc register {name} {
  set inst [[ord::get_db_block] findInst "${name}\$_DFF_P_"]
  if {$inst eq "NULL"} {
    error "register $name is not in the database"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin is not connected"
  }
  return $net
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "net [$net getName] has no driving cell"
}

proc expect {inst pattern what} {
  set master [[$inst getMaster] getName]
  if {![string match $pattern $master]} {
    error "$what: [$inst getName] is a $master, not $pattern"
  }
}

# Follows buffers back to the first cell that is not one.
proc source_net {net} {
  while {[string match BUFx* [[[driver $net] getMaster] getName]]} {
    set net [pin_net [driver $net] A]
  }
  return $net
}

proc same {net other what} {
  if {[$net getName] ne [$other getName]} {
    error "$what: [$net getName] is not [$other getName]"
  }
}

set state0 [register {u_refill.state\[0\]}]
set state1 [register {u_refill.state\[1\]}]
set state2 [register {u_refill.state\[2\]}]
set pairs2 [register {u_refill.pairs_written\[2\]}]
set read_error [register u_refill.read_error]
set axi_error [register refill_axi_error]
set arvalid [register arvalid]
set errored [register refill_errored]

# The end of a burst (the last pair written) is the AND gate that also
# selects read_error into refill_errored.
set pairs_next [driver [pin_net $pairs2 D]]
expect $pairs_next OA211* "pairs_written\[2\] next state"
set burst_end [pin_net $pairs_next A1]
expect [driver $burst_end] AND2* "burst end"
set errored_next [driver [pin_net $errored D]]
expect $errored_next AO21* "refill_errored next state"
same [pin_net $errored_next A2] $burst_end "burst end at refill_errored"

# read_error in true polarity, from the inverter on its QN
set error_true [pin_net $errored_next A1]
expect [driver $error_true] INV* "read_error inverter"
same [source_net [pin_net [driver $error_true] A]] [pin_net $read_error QN] "read_error inverter input"

# core reset, active low, at the refill state and at arvalid
set running [pin_net $pairs_next C]
set running_north [pin_net [driver [pin_net $arvalid D]] B]
same [source_net $running] [source_net $running_north] "reset at pairs_written and arvalid"
same [pin_net [driver [pin_net $state2 D]] B] $running "reset at state\[2\]"

# STATE_RESPONSE, the clear of read_error
set response [source_net [pin_net [driver [pin_net $read_error D]] A]]
expect [driver $response] NOR2* "STATE_RESPONSE decode"

# The flag joins the leaf and the chain of the refill state register, between
# state[0] and refill_axi_error.
set leaf [pin_net $state0 CLK]
same [pin_net $axi_error CLK] $leaf "leaf of refill_axi_error"
set chain_in [pin_net $state0 QN]
same [pin_net $axi_error SI] $chain_in "chain order state\[0\], refill_axi_error"
set scan_enable [pin_net $state0 SE]
set net $leaf
while {[llength [$net getBTerms]] == 0} {
  set cell [driver $net]
  if {[string match ICG* [[$cell getMaster] getName]]} {
    error "the leaf [$leaf getName] of the refill state register is gated by [$cell getName]"
  }
  set net [pin_net $cell A]
}
record "flag leaf [$leaf getName], driven by [[driver $leaf] getName] ([[[driver $leaf] getMaster] getName])"

# spares
# The nearest spare of each kind to the register that it serves, among those still tied.
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set taken {}
proc take_spare {kind near role} {
  lassign [center $near] x y
  set best NULL
  set best_distance 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name] || [dict exists $::taken $name]} continue
    if {[[$inst getMaster] getName] ne "${kind}_ASAP7_75t_L"} continue
    lassign [center $inst] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "no spare $kind is left for $role"
  }
  dict set ::taken [$best getName] $role
  $best setDoNotTouch 0
  record [format "%-22s %-10s %-28s %5.1f um from %s" [$best getName] $kind $role \
    [expr {$best_distance / 1000.0}] [$near getName]]
  return $best
}

set tie_nets {}
proc join_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {![string match spare_*_low_* [$old getName]]} {
      error "[$inst getName]/$pin is on [$old getName], not on a spare tie net"
    }
    dict set ::tie_nets [$old getName] $old
    $old setDoNotTouch 0
    $iterm disconnect
  }
  $iterm connect $net
}

proc new_net {name} {
  return [odb::dbNet_create [ord::get_db_block] eco_$name]
}

# The register's D pin moves from its old next-state net to the new one.
proc redirect {register net} {
  set iterm [$register findITerm D]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  return $old
}

# routing layers
# The layers are the route stage's, with the clock trunk on its rule's layers. The trunk layers get no
# global-routing capacity for the ECO's nets, so that their guides stay below the trunk: an incremental
# detailed route spaces new wires from kept trunk wires by the default rule, where the kit's table asks more
# beside a wide wire. In run r27 a guide on M6 let the repeat net run beside a trunk wire there.
set rule [$block findNonDefaultRule clock_trunk]
set trunk_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  set layer_rule [$rule getLayerRule $layer]
  if {$layer_rule ne "NULL" && [$layer_rule getWidth] > [$layer getWidth]} {
    lappend trunk_layers [$layer getName]
  }
}
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock [lindex $trunk_layers 0]-[lindex $trunk_layers end]
foreach layer $trunk_layers {
  set_global_routing_layer_adjustment $layer 1.0
}

global_route -start_incremental

# repeat decode
# repeat = burst end & read_error & ~flag
set flag_n [new_net repeat_flag_n]
set flag [new_net repeat_flag]
set burst_error_n [new_net burst_error_n]
set repeat [new_net repeat]
set repeat_n [new_net repeat_n]

set cell [take_spare INVx2 $state0 "flag, true polarity"]
join_pin $cell A $flag_n
join_pin $cell Y $flag
set cell [take_spare NAND2x1 $state0 "burst end with an error"]
join_pin $cell A $burst_end
join_pin $cell B $error_true
join_pin $cell Y $burst_error_n
set cell [take_spare NOR2x1 $state0 "repeat"]
join_pin $cell A $burst_error_n
join_pin $cell B $flag
join_pin $cell Y $repeat
set cell [take_spare INVx2 $state0 "repeat, inverted"]
join_pin $cell A $repeat
join_pin $cell Y $repeat_n

# state stays READ: bits 1 and 0 set, bit 2 cleared, outside reset
foreach bit {1 0} register [list $state1 $state0] {
  set next [new_net state_next_$bit]
  set old [redirect $register $next]
  set cell [take_spare AO22x1 $register "state\[$bit\] set on a repeat"]
  join_pin $cell A1 $old
  join_pin $cell A2 $old
  join_pin $cell B1 $repeat
  join_pin $cell B2 $running
  join_pin $cell Y $next
}

# state[2] and pairs_written[2] cleared on a repeat
# An XNOR2 with one input tied low inverts.
foreach name {state_next_2 pairs_next_2} register [list $state2 $pairs2] {
  set next [new_net $name]
  set kept [new_net ${name}_n]
  set old [redirect $register $next]
  set cell [take_spare NAND2x1 $register "$name cleared on a repeat"]
  join_pin $cell A $old
  join_pin $cell B $repeat_n
  join_pin $cell Y $kept
  set cell [take_spare XNOR2x1 $register "$name, inverted"]
  join_pin $cell A $kept
  join_pin $cell Y $next
}

# AXI error pulse on a repeat, outside reset
set next [new_net axi_error_next]
set cleared [new_net axi_error_next_n]
set old [redirect $axi_error $next]
set cell [take_spare AOI22x1 $axi_error "AXI error pulse on a repeat"]
join_pin $cell A1 $old
join_pin $cell A2 $old
join_pin $cell B1 $repeat
join_pin $cell B2 $running
join_pin $cell Y $cleared
set cell [take_spare NOR2x1 $axi_error "AXI error pulse, inverted"]
join_pin $cell A $cleared
join_pin $cell B $cleared
join_pin $cell Y $next

# flag: cleared in STATE_RESPONSE, set on a repeat, held otherwise
set flag_next [new_net repeat_flag_next]
set cell [take_spare AOI22x1 $state0 "flag next state"]
join_pin $cell A1 $flag_n
join_pin $cell A2 $repeat_n
join_pin $cell B1 $response
join_pin $cell B2 $response
join_pin $cell Y $flag_next
set flag_register [take_spare SDFHx1 $state0 "repeat flag"]
join_pin $flag_register CLK $leaf
join_pin $flag_register D $flag_next
join_pin $flag_register SE $scan_enable
join_pin $flag_register SI $chain_in
join_pin $flag_register QN $flag_n
set iterm [$axi_error findITerm SI]
$iterm disconnect
$iterm connect $flag_n

# read_error cleared on a repeat
set next [new_net read_error_next]
set old [redirect $read_error $next]
set cell [take_spare AO22x1 $read_error "read_error cleared on a repeat"]
join_pin $cell A1 $old
join_pin $cell A2 $repeat_n
join_pin $cell Y $next

# AR issued again on a repeat, outside reset
# arvalid sits 60 um north of cluster 23. On the NOR2's own output that wire gave 151 ps of slew at SS
# (run r27), so a spare buffer of cluster 23 drives it.
set repeat_north [new_net repeat_north]
set cell [take_spare BUFx2 $state0 "repeat, to arvalid"]
join_pin $cell A $repeat
join_pin $cell Y $repeat_north
set next [new_net arvalid_next]
set old [redirect $arvalid $next]
set cell [take_spare AO22x1 $arvalid "arvalid set on a repeat"]
join_pin $cell A1 $old
join_pin $cell A2 $old
join_pin $cell B1 $repeat_north
join_pin $cell B2 $running_north
join_pin $cell Y $next

dict for {name net} $tie_nets {
  $net setDoNotTouch 1
}

# used spares against the committed list
set used [open $::env(ECO_WORK)/eco_spares.txt w]
dict for {name role} $taken {
  puts $used "$name $role"
}
close $used
set listed {}
set handle [open $::env(ECO_SPARES)]
foreach line [split [read $handle] \n] {
  if {[regexp {^(spare_\S+)} $line -> name]} {
    lappend listed $name
  }
}
close $handle
if {[lsort $listed] ne [lsort [dict keys $taken]]} {
  error "the spares taken differ from $::env(ECO_SPARES): [lsort [dict keys $taken]]"
}
record "[dict size $taken] spares used, as listed in $::env(ECO_SPARES)"

# routing
global_route -end_incremental -congestion_report_file $::env(ECO_WORK)/eco_congestion.rpt

set touched {}
foreach inst [$block getInsts] {
  if {![dict exists $taken [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $tie_nets {
  dict set touched $name $net
}
# A tie net that only stays on unused inputs of a used spare keeps its wire.
foreach name [dict keys $touched spare_*_low_*] {
  if {![dict exists $tie_nets $name]} {
    dict unset touched $name
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
record "[dict size $touched] nets routed again, [dict size $tie_nets] of them spare tie nets"
set handle [open $::env(ECO_WORK)/eco_nets.txt w]
puts $handle [join [lsort [dict keys $touched]] \n]
close $handle

# wires of the kept rule nets
# The detailed router writes back every net with a non-default rule, and puts the rule on the pin stubs that
# were routed at the default width (TAPER in DEF), though no shape moves: in run r27 that was all 212 clock
# nets of the trunk rule. Their wires are kept apart before the route and put back after it wherever the
# shapes are the same, so the ECO changes only its own nets.
proc wire_shapes {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set shapes {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    switch -- $opcode \
      $odb::dbWireDecoder_PATH - $odb::dbWireDecoder_JUNCTION - $odb::dbWireDecoder_SHORT {
        lappend shapes path [[$decoder getLayer] getName]
      } \
      $odb::dbWireDecoder_POINT - $odb::dbWireDecoder_POINT_EXT {
        lappend shapes point [$decoder getPoint]
      } \
      $odb::dbWireDecoder_VIA {
        lappend shapes via [[$decoder getVia] getName]
      } \
      $odb::dbWireDecoder_TECH_VIA {
        lappend shapes via [[$decoder getTechVia] getName]
      } \
      $odb::dbWireDecoder_RECT {
        lappend shapes rect
      }
  }
  return $shapes
}

set rule_wires {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL" || [dict exists $touched [$net getName]]} continue
  set holder [odb::dbWire_create $block]
  $holder append [$net getWire]
  dict set rule_wires [$net getName] [list $net $holder [wire_shapes [$net getWire]]]
}

set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $::env(ECO_WORK)/eco_drc.rpt -droute_end_iter $::env(ROUTE_END_ITERATION) -verbose 1
set_thread_count $::env(THREADS)
set violations [drt::detailed_route_num_drvs]
record "$violations routing violations"
if {$violations} {
  error "the ECO route left $violations violations, see $::env(ECO_WORK)/eco_drc.rpt"
}

set restored 0
set moved {}
dict for {name entry} $rule_wires {
  lassign $entry net holder shapes
  if {[$net getWire] ne "NULL" && [wire_shapes [$net getWire]] eq $shapes} {
    odb::dbWire_destroy [$net getWire]
    [odb::dbWire_create $net] append $holder
    incr restored
  } else {
    lappend moved $name
  }
  odb::dbWire_destroy $holder
}
record "$restored of [dict size $rule_wires] kept rule nets put back as they were, [llength $moved] moved by the router: $moved"

global_connect
check_placement -verbose
write_db $::env(ECO_WORK)/10_eco.odb
