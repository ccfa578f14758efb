# Clock tree, trunk and timing repair after the tree
source flow/common.tcl

read_db $work/8_spares.odb
define_corners slow fast
foreach lib [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(FAST_CELL_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -corner fast $lib
}
set_dont_use $::env(DONT_USE_CELLS)
read_constraints $::env(SDC_FUNC)
free_test_inputs
# The test inputs are free so that repair also sees the shift paths into the scan inputs. The paths that start
# at scan_en and test_mode belong to the shift mode at 10 ns, so this run does not time them against the
# functional period. No constraint file carries this.
set_false_path -from [get_ports {scan_en test_mode}]

# wires
# Every clock net above the leaf buffers is routed on the trunk layers, so the placement estimate times those
# nets with the first trunk layer. The router tells leaf nets apart by their register clock pins and keeps them
# on the signal layers, and the estimate times them with the signal wire.
source $::env(PLATFORM_DIR)/setRC.tcl
source constraints/grade_cts.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock [lindex $trunk_layers 0]-[lindex $trunk_layers end]
set_wire_rc -clock -layer [lindex $trunk_layers 0]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc centre {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

proc microns {point} {
  return [lmap value $point {format %.1f [expr {double($value) / $::dbu}]}]
}

# tree plan
# The tree is built from the sinks up, level by level, so that every flop sits at the same depth below the tap:
#
#   pin - trunk - tap - spoke - feed       - region - branch - leaf - flops
#   pin - trunk - tap - spoke - clock gate - region - branch - leaf - gated flops
#
# Each level groups the loads of the level below by halving their box, across its longer side, until a group
# holds at most CTS_<LEVEL>_SIZE loads within a box of half-perimeter CTS_<LEVEL>_DIAMETER, and puts one
# buffer in the middle of each group. A clock gate takes the place of a feed buffer. Leaf nets route on the
# signal layers and stay short; the nets above them route on the trunk layers, and their reach grows level by
# level.
set levels {leaf branch region feed spoke}
foreach level $levels {
  set size($level) $::env(CTS_[string toupper $level]_SIZE)
  set diameter($level) [expr {round($::env(CTS_[string toupper $level]_DIAMETER) * $dbu)}]
}
set upper_master [[ord::get_db] findMaster $::env(CTS_BUFFER)]
set leaf_master [[ord::get_db] findMaster $::env(CTS_LEAF_BUFFER)]

# macro outlines with their halo, where no buffer can stand
# Macros whose halos touch, such as the stacked parity macros, form one box, so that a buffer moved out of one
# never lands in the other.
set keepouts {}
set halo [expr {round($::env(MACRO_HALO) * $dbu) + [[[lindex [$block getRows] 0] getSite] getHeight]}]
foreach inst [macros] {
  set box [$inst getBBox]
  lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set merged 1
while {$merged} {
  set merged 0
  set boxes $keepouts
  set keepouts {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set index 0
    foreach other $keepouts {
      lassign $other ox0 oy0 ox1 oy1
      if {$x0 <= $ox1 && $ox0 <= $x1 && $y0 <= $oy1 && $oy0 <= $y1} {
        lset keepouts $index [list [expr {min($x0, $ox0)}] [expr {min($y0, $oy0)}] [expr {max($x1, $ox1)}] [expr {max($y1, $oy1)}]]
        set merged 1
        break
      }
      incr index
    }
    if {$index == [llength $keepouts]} {
      lappend keepouts $box
    }
  }
}

proc clear_of_macros {point} {
  lassign $point x y
  set core [$::block getCoreArea]
  foreach box $::keepouts {
    lassign $box x0 y0 x1 y1
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
    set steps [lsort -integer -index 0 [list [list [expr {$x - $x0}] [expr {$x0 - $x}] 0] \
      [list [expr {$x1 - $x}] [expr {$x1 - $x}] 0] [list [expr {$y - $y0}] 0 [expr {$y0 - $y}]] \
      [list [expr {$y1 - $y}] 0 [expr {$y1 - $y}]]]]
    lassign [lindex $steps 0] distance dx dy
    set x [expr {$x + $dx}]
    set y [expr {$y + $dy}]
  }
  set x [expr {min(max($x, [$core xMin]), [$core xMax])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax])}]
  return [list $x $y]
}

# A load is a list of an input pin and its place in database units.
proc load_of {iterm} {
  return [list $iterm {*}[centre $iterm]]
}

proc box_of {loads} {
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

# Each half gets the share of the count that matches the groups it will need, so the groups come out even.
proc split_loads {loads size diameter} {
  if {![llength $loads]} {
    return {}
  }
  lassign [box_of $loads] x0 y0 x1 y1
  set count [llength $loads]
  set needed [expr {($count + $size - 1) / $size}]
  if {$needed < 2 && $x1 - $x0 + $y1 - $y0 > $diameter && $count > 1} {
    set needed 2
  }
  if {$needed < 2} {
    return [list $loads]
  }
  set sorted [lsort -integer -index [expr {$x1 - $x0 >= $y1 - $y0 ? 1 : 2}] $loads]
  set cut [expr {max(1, min($count - 1, round(double($count) * ($needed / 2) / $needed)))}]
  return [concat [split_loads [lrange $sorted 0 [expr {$cut - 1}]] $size $diameter] \
    [split_loads [lrange $sorted $cut end] $size $diameter]]
}

# One buffer in the middle of its loads, or at the given point, on a net of its own. Returns the buffer's
# input as a load of the next level.
proc add_buffer {master name loads {point {}}} {
  global block
  if {[$block findInst $name] ne "NULL" || [$block findNet ${name}_net] ne "NULL"} {
    error "clock buffer $name or its net exists already"
  }
  if {![llength $point]} {
    lassign [box_of $loads] x0 y0 x1 y1
    set point [clear_of_macros [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]]
  }
  lassign $point x y
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $net
    } elseif {[$iterm isInputSignal]} {
      set input $iterm
    }
  }
  foreach load $loads {
    set iterm [lindex $load 0]
    $iterm disconnect
    $iterm connect $net
  }
  return [list $input $x $y]
}

proc build_level {prefix level loads} {
  global size diameter count
  set master [expr {$level eq "leaf" ? $::leaf_master : $::upper_master}]
  set next {}
  foreach group [split_loads $loads $size($level) $diameter($level)] {
    lappend next [add_buffer $master ${prefix}_${level}_[incr count($prefix,$level)] $group]
  }
  return $next
}

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
      return $iterm
    }
  }
  error "[$inst getName] has no clock input"
}

# register clock pins
# The flop and macro pins are told by master and pin name, since the database and the timer escape instance
# names differently.
set register_ports {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set register_ports [get_property [get_cells -of_objects $pin] ref_name]/[get_property $pin lib_pin_name] 1
}
proc is_register_clock {iterm} {
  return [dict exists $::register_ports [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]]
}

# sinks of clk
# Before the tree clk reaches flops and clock gates only. A macro gate drives exactly one macro clock pin, and
# every other gate reaches flops only.
proc gate_loads {gate} {
  set loads {}
  foreach iterm [[[$gate getFirstOutput] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}
set clk_net [[$block findBTerm clk] getNet]
set flops {}
set gates {}
set macro_gates {}
foreach iterm [$clk_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set loads [gate_loads $inst]
    if {[llength $loads] == 1 && [[[[lindex $loads 0] getInst] getMaster] isBlock]} {
      set pin [lindex $loads 0]
      dict set register_ports [[[$pin getInst] getMaster] getName]/[[$pin getMTerm] getName] 1
      lappend macro_gates $inst
    } else {
      lappend gates $inst
    }
  } elseif {[is_register_clock $iterm]} {
    lappend flops [load_of $iterm]
  } else {
    error "clk reaches [$iterm getName], which is no flop or clock gate"
  }
}
if {[llength $macro_gates] != [llength [macros]]} {
  error "[llength $macro_gates] macro gates on clk, expected one in front of each of [llength [macros]] macros"
}
foreach gate $gates {
  foreach iterm [gate_loads $gate] {
    if {![is_register_clock $iterm]} {
      error "clock gate [$gate getName] reaches [$iterm getName], which is no flop"
    }
  }
}
puts "clk reaches [llength $flops] flops, [llength $gates] clock gates and [llength $macro_gates] macro gates"

# clock gates
# Each gate drives the region buffers of its own flops, as a feed buffer does. Every gate is swapped for
# CTS_GATE_CELL, which has the same pins and drives one region buffer next to it, and a gate whose flops need
# more region buffers for CTS_WIDE_GATE_CELL, which drives a large buffer's load but loads its spoke with
# 5.9 fF against 2.2 fF.
set gate_master [[ord::get_db] findMaster $::env(CTS_GATE_CELL)]
foreach gate $gates {
  if {[$gate getMaster] ne $gate_master} {
    $gate swapMaster $gate_master
  }
}
puts "[llength $gates] clock gates are $::env(CTS_GATE_CELL)"

# crowded leaves
# North of the parity block's middle and east of its west side, the block's outputs to the east edge and the
# AXI4 pins on the north edge crowd the routing, and so do the data paths in the channel between the block's
# columns (run r07). In run r11 the routed leaf nets north-east of the block came out up to 40 ps above their
# placement estimate, against 15 ps elsewhere, and on a route of the r10 placement a leaf net of 28 flops in
# the channel 22 ps. Leaf groups there are held to CTS_CROWDED_LEAF_SIZE flops within
# CTS_CROWDED_LEAF_DIAMETER, and a leaf group never straddles the edge of that area.
set parity {}
foreach inst [macros] {
  if {[string match *u_parity_store.* [$inst getName]]} {
    lappend parity [$inst getBBox]
  }
}
if {[llength $parity] != 4} {
  error "found [llength $parity] parity macros, expected 4"
}
set parity_west [tcl::mathfunc::min {*}[lmap box $parity {$box xMin}]]
set parity_east [tcl::mathfunc::max {*}[lmap box $parity {$box xMax}]]
set bottom [tcl::mathfunc::min {*}[lmap box $parity {$box yMin}]]
set top [tcl::mathfunc::max {*}[lmap box $parity {$box yMax}]]
set middle [expr {($parity_west + $parity_east) / 2}]
set channel [list [tcl::mathfunc::max {*}[lmap box $parity {expr {[$box xMax] < $middle ? [$box xMax] : $parity_west}}]] \
  [tcl::mathfunc::min {*}[lmap box $parity {expr {[$box xMin] > $middle ? [$box xMin] : $parity_east}}]]]

proc is_crowded {x y} {
  lassign $::channel x0 x1
  return [expr {($x >= $::parity_west && $y >= ($::bottom + $::top) / 2) || ($x >= $x0 && $x <= $x1)}]
}

proc build_leaves {prefix loads} {
  global count
  set open {}
  set crowded {}
  foreach load $loads {
    if {[is_crowded [lindex $load 1] [lindex $load 2]]} {
      lappend crowded $load
    } else {
      lappend open $load
    }
  }
  set next [build_level $prefix leaf $open]
  foreach group [split_loads $crowded $::env(CTS_CROWDED_LEAF_SIZE) [expr {round($::env(CTS_CROWDED_LEAF_DIAMETER) * $::dbu)}]] {
    lappend next [add_buffer $::leaf_master ${prefix}_leaf_[incr count($prefix,leaf)] $group]
  }
  return $next
}

# ungated flops and macros
# Each macro gate stands next to its macro's clock pin as a leaf of the tree, so the macro is clocked at the
# depth of the flops around it. It is sized for the 25 fF pin with CTS_MACRO_GATE_CELL, which gives the pin a
# slew and a delay close to those of the leaf buffer. It is neither swapped to the feed-level gate cell nor
# copied.
set leaves [build_leaves clk $flops]
set macro_gate_master [[ord::get_db] findMaster $::env(CTS_MACRO_GATE_CELL)]
foreach gate $macro_gates {
  $gate swapMaster $macro_gate_master
  lassign [clear_of_macros [centre [lindex [gate_loads $gate] 0]]] x y
  $gate setLocation [expr {$x - [$macro_gate_master getWidth] / 2}] [expr {$y - [$macro_gate_master getHeight] / 2}]
  $gate setPlacementStatus PLACED
  lappend leaves [list [input_of $gate] $x $y]
}
puts "[llength $macro_gates] macro gates are $::env(CTS_MACRO_GATE_CELL)"
set feeds [build_level clk feed [build_level clk region [build_level clk branch $leaves]]]

# gated flops
# Each gate takes the place of a feed buffer: it moves to the middle of the region buffers of its own flops
# and keeps its output net, which now drives them. Where those region buffers lie further apart than
# CTS_GATE_DIAMETER, the gate is copied for each group of them within that diameter, on the same enable, so
# that no gate net runs across the core. In run r31 a transport FIFO entry's regions spread 115 um on both
# sides of the parity block, and its gate net's slew came to 77 ps before routing. Each copy is one more feed,
# so the diameter copies only such gates: at 50 um run r32 made 20 copies, 13 more spokes and twice the tap
# buffers, and the net to the taps reached 51.3 ps at FF.
set gate_diameter [expr {round($::env(CTS_GATE_DIAMETER) * $dbu)}]
set gate_copies 0
foreach gate $gates {
  set gated_net [[$gate getFirstOutput] getNet]
  set gated_flops {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend gated_flops [load_of $iterm]
    }
  }
  set gated_regions [build_level clk region [build_level clk branch [build_leaves clk $gated_flops]]]
  set groups [split_loads $gated_regions [llength $gated_regions] $gate_diameter]
  set copy $gate
  foreach group $groups {
    if {$copy eq "NULL"} {
      set copy [odb::dbInst_create $block [$gate getMaster] clk_gate_copy_[incr gate_copies]]
      $copy setPlacementStatus PLACED
      foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
          [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        }
      }
      set gated_net [odb::dbNet_create $block clk_gate_copy_${gate_copies}_net]
      $gated_net setSigType CLOCK
      [$copy getFirstOutput] connect $gated_net
    }
    foreach load $group {
      [lindex $load 0] connect $gated_net
    }
    if {[llength $group] > 1} {
      $copy swapMaster [[ord::get_db] findMaster $::env(CTS_WIDE_GATE_CELL)]
    }
    lassign [box_of $group] x0 y0 x1 y1
    lassign [clear_of_macros [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]] x y
    $copy setLocation [expr {$x - [[$copy getMaster] getWidth] / 2}] [expr {$y - [[$copy getMaster] getHeight] / 2}]
    lappend feeds [list [input_of $copy] $x $y]
    set copy NULL
  }
}
puts "$gate_copies clock gates copied"

# tap beside the parity block
# The tap buffers stand against the west side of the parity block at its middle height, on the trunk's side of
# the block and within 20 um of the middle of the sinks. Each drives up to CTS_TAP_FANOUT spoke buffers. Four
# spokes a tap reached 73 um from the tap and read 52.5 ps at SS on a detailed route (trial r39a); with three
# a tap, the tap nets of trial r39b read at most 46.1 ps there.
set tap [list [expr {$parity_west - round(($::env(MACRO_HALO) + 1.0) * $dbu)}] [expr {($bottom + $top) / 2}]]

# spokes
# A spoke buffer stands halfway between the tap and the middle of its loads, so that no wire from the tap
# runs further than half the way to the far sinks.
# The gates of CTS_SHARED_SPOKE share one spoke buffer. The head register of ingress launches straight into
# the I1 register through a single inverter, each behind its own gate, and on spokes of their own the capture
# clock came 47 ps after the launch at FF with only the tap in common, which cost about 390 hold buffers
# (run r34).
set spokes {}
set shared {}
set unshared {}
foreach feed $feeds {
  if {[[[lindex $feed 0] getInst] getName] in $::env(CTS_SHARED_SPOKE)} {
    lappend shared $feed
  } else {
    lappend unshared $feed
  }
}
if {[llength $shared] != [llength $::env(CTS_SHARED_SPOKE)]} {
  error "found [llength $shared] of the [llength $::env(CTS_SHARED_SPOKE)] gates of CTS_SHARED_SPOKE among the feeds"
}
foreach group [concat [list $shared] [split_loads $unshared $size(spoke) $diameter(spoke)]] {
  lassign [box_of $group] x0 y0 x1 y1
  set point [clear_of_macros [list [expr {([lindex $tap 0] + ($x0 + $x1) / 2) / 2}] [expr {([lindex $tap 1] + ($y0 + $y1) / 2) / 2}]]]
  lappend spokes [add_buffer $upper_master clk_spoke_[incr count(clk,spoke)] $group $point]
}

set core [$block getCoreArea]
foreach group [split_loads $spokes $::env(CTS_TAP_FANOUT) [expr {2 * ([$core dx] + [$core dy])}]] {
  set root [add_buffer $upper_master clk_tap_[incr count(clk,tap)] $group $tap]
  [lindex $root 0] connect $clk_net
}
puts "tap at [microns $tap]"
foreach name [lsort [array names count clk,*]] {
  puts "clk [lindex [split $name ,] 1] buffers: $count($name)"
}

# buffer places along the paths
# Each buffer was put in the middle of its loads. Top down from the spokes, each moves to the point nearest
# that middle from which every load lies ahead, away from its driver, so that no path of the tree turns
# back. A buffer or gate with a single clock buffer below it moves together with it. Branch and leaf buffers
# keep the middle of their loads, where their nets, with the most loads, are shortest.
proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc load_insts {inst} {
  set loads {}
  foreach iterm [[[$inst getFirstOutput] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  return $loads
}
proc is_upper {inst} {
  return [regexp {^clk_(feed|region)_} [$inst getName]]
}
proc follow_driver {inst} {
  set chain [list $inst]
  set loads [load_insts $inst]
  while {[llength $loads] == 1 && [is_upper [lindex $loads 0]]} {
    lappend chain [lindex $loads 0]
    set loads [load_insts [lindex $loads 0]]
  }
  lassign [inst_centre [[[[input_of $inst] getNet] getFirstOutput] getInst]] px py
  set points [lmap load $loads {inst_centre $load}]
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  set x0 [tcl::mathfunc::max {*}[lmap value $xs {expr {min($value, $px)}}]]
  set x1 [tcl::mathfunc::min {*}[lmap value $xs {expr {max($value, $px)}}]]
  set y0 [tcl::mathfunc::max {*}[lmap value $ys {expr {min($value, $py)}}]]
  set y1 [tcl::mathfunc::min {*}[lmap value $ys {expr {max($value, $py)}}]]
  lassign [clear_of_macros [list [expr {min(max($x, $x0), $x1)}] [expr {min(max($y, $y0), $y1)}]]] x y
  foreach member $chain {
    set master [$member getMaster]
    $member setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  }
  set next {}
  foreach load $loads {
    if {[is_upper $load]} {
      lappend next $load
    }
  }
  return $next
}
set frontier [lmap spoke $spokes {[lindex $spoke 0] getInst}]
set frontier [concat {*}[lmap spoke $frontier {load_insts $spoke}]]
while {[llength $frontier]} {
  set next {}
  foreach inst $frontier {
    lappend next {*}[follow_driver $inst]
  }
  set frontier $next
}

# strap columns
# The buffers above the branch level draw the largest currents of the tree, and clear_of_macros piles them up
# at the rail ends beside a macro. Each moves sideways to stand between the VSS and VDD straps of the nearest
# M9 pair, where the rails of both supplies have their stacks, unless that point lies in a keepout. In run r32
# four spoke and feed buffers at the rail ends beside a parity macro, 5.7 um from the nearest VDD stack,
# dropped VDD by 14.5 mV (2.07%).
array set strap_centres {}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend strap_centres($name) [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
}
set pair_centres {}
foreach power [lsort -integer -unique $strap_centres(VDD)] {
  set ground [lindex [lsort -integer -index 1 [lmap x $strap_centres(VSS) {list $x [expr {abs($x - $power)}]}]] 0 0]
  lappend pair_centres [expr {($power + $ground) / 2}]
}
set moved 0
foreach inst [$block getInsts] {
  if {![regexp {^clk_(tap|spoke|feed|region)_} [$inst getName]]} continue
  lassign [inst_centre $inst] x y
  set column [lindex [lsort -integer -index 1 [lmap centre $pair_centres {list $centre [expr {abs($centre - $x)}]}]] 0 0]
  if {[clear_of_macros [list $column $y]] ne [list $column $y]} continue
  set master [$inst getMaster]
  $inst setLocation [expr {$column - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  incr moved
}
puts "$moved buffers above the branch level moved under a strap pair"

# first free row next to a south-edge pin, east of any macro that covers it
proc beside_pin {port} {
  global block dbu
  set pin_box [[$block findBTerm $port] getBBox]
  set point [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [[$block getCoreArea] yMin]]
  set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
  foreach inst [macros] {
    set box [$inst getBBox]
    lassign $point x y
    if {$x >= [$box xMin] - $halo && $x <= [$box xMax] + $halo && $y >= [$box yMin] - $halo && $y <= [$box yMax] + $halo} {
      set point [list [expr {[$box xMax] + $halo + $dbu}] $y]
    }
  }
  return $point
}

# pclk
# pclk reaches the flops of the APB bridge only. Its port is driven by a BUFx2, so the root of its tree stands
# next to the pin.
set pclk_net [[$block findBTerm pclk] getNet]
set pclk_flops {}
foreach iterm [$pclk_net getITerms] {
  if {![$iterm isInputSignal]} continue
  if {![is_register_clock $iterm]} {
    error "pclk reaches [$iterm getName], which is no flop"
  }
  lappend pclk_flops [load_of $iterm]
}
set pclk_branches [build_level pclk branch [build_level pclk leaf $pclk_flops]]
set root [add_buffer $upper_master pclk_root $pclk_branches [beside_pin pclk]]
[lindex $root 0] connect $pclk_net
puts "pclk root at [microns [beside_pin pclk]]: [array get count pclk,*]"

# trunk from the pin to the tap
# The first trunk buffer sits on the first free row east of the pin. The trunk then runs north, and east at
# the height of the tap, with its buffers about CTS_TRUNK_SPACING apart. The last stage drives all the tap
# buffers, so its wire is a third as long as the others: at half, its routed slew was 52 ps at SS, against
# 40 ps in the placement estimate, as its wire dropped to M4 between the tap buffers.
set start [beside_pin clk]
set corner [list [lindex $start 0] [lindex $tap 1]]
set rise [expr {abs([lindex $corner 1] - [lindex $start 1])}]
set length [expr {$rise + abs([lindex $tap 0] - [lindex $corner 0])}]
set stages [expr {int(ceil(double($length) / ($::env(CTS_TRUNK_SPACING) * $dbu) + 1.0 / 3))}]
set spacing [expr {$length / ($stages - 2.0 / 3)}]

set loads [get_pins -of_objects [get_nets clk] -filter "direction == input"]
for {set stage [expr {$stages - 1}]} {$stage >= 0} {incr stage -1} {
  set distance [expr {round($stage * $spacing)}]
  if {$distance <= $rise} {
    set point [list [lindex $start 0] [expr {[lindex $start 1] + $distance}]]
  } else {
    set point [list [expr {[lindex $corner 0] + $distance - $rise}] [lindex $corner 1]]
  }
  set added [insert_buffer -buffer_cell $::env(CTS_BUFFER) -load_pins $loads \
    -location [microns $point] -buffer_name clk_trunk_$stage -net_name clk_trunk_${stage}_net]
  set buffer [$block findInst [get_full_name $added]]
  [[$buffer getFirstOutput] getNet] setSigType CLOCK
  set loads [get_pins [$buffer getName]/A]
  puts "trunk buffer [$buffer getName] at [microns $point]"
}
$clk_net setSigType CLOCK
$pclk_net setSigType CLOCK

# trunk rule on every clock net above the leaf level
# A leaf net reaches a register or macro clock pin. Every other clock net, from the port to the leaf buffers
# and clock gates, takes the trunk rule.
proc is_leaf {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_register_clock $iterm]} {
      return 1
    }
  }
  return 0
}
proc assign_trunk_rule {} {
  set upper 0
  set leaf_nets 0
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    if {[is_leaf $net]} {
      incr leaf_nets
    } else {
      assign_ndr -ndr clock_trunk -net [$net getName]
      incr upper
    }
  }
  puts "$upper clock nets above the leaf level take the trunk rule, $leaf_nets leaf nets keep the default rule"
}
assign_trunk_rule

# leaf nets on a global route
# The placement estimate times a leaf net on the shortest tree over its pins, but where the routing is crowded
# the router detours: one leaf of 30 flops within 14 by 17 um west of the parity block reached 63 ps at SS on
# a global route under the grid with an M8 strap on every rail (run r14), against 25 ps in the estimate. The
# block is therefore routed globally here with the route stage's settings, and every leaf whose flops see more
# than CTS_LEAF_ROUTED_SLEW on that route is split in two across the longer side of its box, with a twin
# buffer on the same branch net. The limit stays well below 50 ps, because the hold buffers that follow crowd
# the routing further: that leaf reached 52 ps before them. The guides are then dropped, and the rule is put
# back on every net above the leaf level, since the router takes it off some nets where it is crowded.
detailed_placement
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(ROUTE_ADJUSTMENT)
global_route -congestion_iterations 10 -allow_congestion
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
set crowded_leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || ![is_leaf $net]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match *clk_leaf_* [[$driver getInst] getName]]} continue
  set loads {}
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [load_of $iterm]
      set worst [expr {max($worst, [get_property [get_pins [$iterm getName]] slew_max])}]
    }
  }
  if {$worst > $::env(CTS_LEAF_ROUTED_SLEW) && [llength $loads] > 1} {
    lappend crowded_leaves [list [$driver getInst] $loads $worst]
  }
}
# region nets on the global route
# A region buffer stands at the near end of its branch buffers, so that no path turns back, and a region net
# whose branches spread along one side reaches far. In run r37 clk_region_46_net ran 55 um from its buffer to
# its far branch and read 51.1 ps at SS on the final layout, where the other region nets stay below 43 ps. This
# route put that net at 32.7 ps, 18.4 ps under the final layout, and others 5 to 11 ps under it. Each region net
# whose branch inputs see more than CTS_REGION_ROUTED_SLEW here, 20 ps under the limit, is split in two after
# the branch splits, with a twin region buffer on the same feed or gate net.
set region_slews {}
set slow_regions {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match clk_region_* [[$driver getInst] getName]]} continue
  set worst 0.0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
      set worst [expr {max($worst, [get_property [get_pins [$iterm getName]] slew_max])}]
    }
  }
  lappend region_slews [list $worst [[$driver getInst] getName] $loads]
  if {$worst > $::env(CTS_REGION_ROUTED_SLEW) && $loads > 1} {
    lappend slow_regions [$driver getInst]
  }
}
foreach entry [lrange [lsort -real -decreasing -index 0 $region_slews] 0 9] {
  puts [format "region net of %s: %.1f ps at its %d branch inputs on the global route" [lindex $entry 1] [lindex $entry 0] [lindex $entry 2]]
}

foreach entry $crowded_leaves {
  lassign $entry leaf loads worst
  lassign [split_loads $loads [expr {([llength $loads] + 1) / 2}] [expr {2 * ([$core dx] + [$core dy])}]] first second
  set prefix [lindex [split [$leaf getName] _] 0]
  lassign [add_buffer $leaf_master ${prefix}_leaf_[incr count($prefix,leaf)] $second] twin
  $twin connect [[input_of $leaf] getNet]
  lassign [box_of $first] x0 y0 x1 y1
  lassign [clear_of_macros [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]] x y
  $leaf setLocation [expr {$x - [$leaf_master getWidth] / 2}] [expr {$y - [$leaf_master getHeight] / 2}]
  puts [format "leaf %s split with %s, %d and %d flops, %.1f ps on the global route" [$leaf getName] \
    [[$twin getInst] getName] [llength $first] [llength $second] $worst]
}
puts "[llength $crowded_leaves] leaves split after the global route"

# branches over their size
# Each twin joins its leaf's branch net, and in run r36 a branch of ten leaves over 63 um (eight and two
# twins) reached 51.8 ps at SS on the route. A branch left with more than CTS_BRANCH_SIZE loads is split in
# two as a leaf is, with a twin buffer on the same region net.
set split_branches 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match clk_branch_* [[$driver getInst] getName]]} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [load_of $iterm]
    }
  }
  if {[llength $loads] <= $size(branch)} continue
  set branch [$driver getInst]
  lassign [split_loads $loads [expr {([llength $loads] + 1) / 2}] [expr {2 * ([$core dx] + [$core dy])}]] first second
  lassign [add_buffer $upper_master clk_branch_[incr count(clk,branch)] $second] twin
  $twin connect [[input_of $branch] getNet]
  lassign [box_of $first] x0 y0 x1 y1
  lassign [clear_of_macros [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]] x y
  $branch setLocation [expr {$x - [$upper_master getWidth] / 2}] [expr {$y - [$upper_master getHeight] / 2}]
  puts [format "branch %s split with %s, %d and %d loads" [$branch getName] [[$twin getInst] getName] \
    [llength $first] [llength $second]]
  incr split_branches
}
puts "$split_branches branches split after the leaf splits"
set wide_gate_master [[ord::get_db] findMaster $::env(CTS_WIDE_GATE_CELL)]
foreach region $slow_regions {
  set loads {}
  foreach iterm [[[$region getFirstOutput] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [load_of $iterm]
    }
  }
  lassign [split_loads $loads [expr {([llength $loads] + 1) / 2}] [expr {2 * ([$core dx] + [$core dy])}]] first second
  lassign [add_buffer $upper_master clk_region_[incr count(clk,region)] $second] twin
  set feed_net [[input_of $region] getNet]
  $twin connect $feed_net
  # A gate that drove one region buffer now drives two, as a gate with more regions does.
  set feed [[$feed_net getFirstOutput] getInst]
  if {[[$feed getMaster] getName] eq $::env(CTS_GATE_CELL)} {
    $feed swapMaster $wide_gate_master
  }
  puts [format "region %s split with %s, %d and %d loads, on %s" [$region getName] [[$twin getInst] getName] \
    [llength $first] [llength $second] [[$feed getMaster] getName]]
}
puts "[llength $slow_regions] region nets split"
foreach net [$block getNets] {
  $net clearGuides
}
assign_trunk_rule

# scan chains in leaf order
source flow/scan_restitch.tcl
detailed_placement
estimate_parasitics -placement
repair_design -slew_margin 5 -cap_margin 5
detailed_placement
estimate_parasitics -placement

# The interface budgets follow the built tree, so the constraints are read again now.
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
free_test_inputs
set_false_path -from [get_ports {scan_en test_mode}]
estimate_parasitics -placement

# slew at each level of the tree
# Leaf nets are listed apart, since their routed slew runs above the estimate.
set worst {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  set level gate
  if {$driver eq "NULL"} {
    set level port
  } elseif {[is_leaf $net]} {
    set level leaf
  } else {
    regexp {^p?clk_([a-z]+)} [[$driver getInst] getName] -> level
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set slew [get_property [get_pins [$iterm getName]] slew_max]
    if {![dict exists $worst $level] || $slew > [lindex [dict get $worst $level] 0]} {
      dict set worst $level [list $slew [$iterm getName]]
    }
  }
}
dict for {level entry} $worst {
  puts [format "slew at the loads of %-6s nets: worst %5.1f ps at %s" $level {*}$entry]
}
report_clock_skew
report_clock_latency
write_db $work/9_cts.unrepaired.odb
report_worst_slack -max
report_worst_slack -min

# repair at both corners
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 30
detailed_placement
check_placement -verbose
global_connect
check_supply 1

# net names
# A Verilog module has one namespace for nets and instances, so a net that shares its name with an
# instance, such as one that insert_buffer or repair named after its buffer, is renamed.
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
    incr renamed
  }
}
puts "$renamed nets renamed apart from the instance of the same name"

estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
write_db $work/9_cts.odb
