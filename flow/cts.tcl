# Clock tree, trunk and timing repair after the tree
source flow/common.tcl

read_db $work/8_place.odb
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
# Every clock net above the leaf buffers is routed on the trunk layers, so the tree is built and timed with
# their resistance. The router tells leaf nets apart by their register clock pins and keeps them on the
# signal layers.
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

# Buffers and inverters are told by their Liberty function, so clock gates are never taken for them.
set repeaters {}
proc is_repeater {inst} {
  set master [[$inst getMaster] getName]
  if {![dict exists $::repeaters $master]} {
    set cell [lindex [get_lib_cells */$master] 0]
    dict set ::repeaters $master [expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
  }
  return [dict get $::repeaters $master]
}

# macro clock pins off the tree
# The tree builder would give the macros a tree of their own, balanced apart from the registers. They are
# taken off here and hung on the register tree below, next to the flops that they talk to.
set clk_net [[$block findBTerm clk] getNet]
set macro_clock_pins {}
foreach inst [macros] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq $clk_net} {
      lappend macro_clock_pins $iterm
      $iterm disconnect
    }
  }
}
if {[llength $macro_clock_pins] != [llength [macros]]} {
  error "[llength $macro_clock_pins] macro clock pins on clk, expected one on each of [llength [macros]] macros"
}

# clock gates
# Each gate drives the root of its own gated tree. ICGx1 leaves up to 60 ps of slew there at SS, so every
# gate is swapped for CTS_GATE_CELL, which has the same pins.
set gate_master [[ord::get_db] findMaster $::env(CTS_GATE_CELL)]
set gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [$inst getMaster] ne $gate_master} {
    $inst swapMaster $gate_master
    incr gates
  }
}
puts "$gates clock gates swapped for $::env(CTS_GATE_CELL)"

# tree below the tap
clock_tree_synthesis \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -macro_clustering_size $::env(CTS_GATE_CLUSTER_SIZE) \
  -macro_clustering_max_diameter $::env(CTS_GATE_CLUSTER_DIAMETER) \
  -apply_ndr none \
  -dont_use_dummy_load
set_propagated_clock [all_clocks]

# tap point beside the parity block
# The tree builder leaves the roots of its register tree and of its clock-gate tree on a net that still runs
# straight from the pin. Both roots are moved to the tap, against the west side of the parity block at its
# middle height. That is next to where the builder centres the register tree, so the tree needs no wire back
# from the tap.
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
set bottom [tcl::mathfunc::min {*}[lmap box $parity {$box yMin}]]
set top [tcl::mathfunc::max {*}[lmap box $parity {$box yMax}]]
set tap [list [expr {$parity_west - round(($::env(MACRO_HALO) + 1.0) * $dbu)}] [expr {($bottom + $top) / 2}]]
set fixed_buffers {}
foreach iterm [$clk_net getITerms] {
  if {[$iterm isInputSignal]} {
    set root [$iterm getInst]
    lappend fixed_buffers $root
    puts "tree root [$root getName] from [microns [centre $iterm]] to the tap at [microns $tap]"
    $root setLocation {*}$tap
  }
}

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

# pclk root
# The port's own driver is a BUFx2, so the root of the pclk tree is moved next to the pin.
foreach iterm [[[$block findBTerm pclk] getNet] getITerms] {
  if {[$iterm isInputSignal] && [is_repeater [$iterm getInst]]} {
    lappend fixed_buffers [$iterm getInst]
    [$iterm getInst] setLocation {*}[beside_pin pclk]
    puts "pclk root [[$iterm getInst] getName] moved next to the pin at [microns [beside_pin pclk]]"
  }
}

# trunk from the pin to the tap
# The first trunk buffer sits on the first free row east of the pin. The trunk then runs north, and east at
# the height of the tap, with its buffers spaced evenly at most CTS_TRUNK_SPACING apart.
set start [beside_pin clk]
set corner [list [lindex $start 0] [lindex $tap 1]]
set rise [expr {abs([lindex $corner 1] - [lindex $start 1])}]
set length [expr {$rise + abs([lindex $tap 0] - [lindex $corner 0])}]
set stages [expr {int(ceil(double($length) / ($::env(CTS_TRUNK_SPACING) * $dbu)))}]

set loads [get_pins -of_objects [get_nets clk] -filter "direction == input"]
for {set stage [expr {$stages - 1}]} {$stage >= 0} {incr stage -1} {
  set distance [expr {$stage * $length / $stages}]
  if {$distance <= $rise} {
    set point [list [lindex $start 0] [expr {[lindex $start 1] + $distance}]]
  } else {
    set point [list [expr {[lindex $corner 0] + $distance - $rise}] [lindex $corner 1]]
  }
  set added [insert_buffer -buffer_cell $::env(CTS_ROOT_BUFFER) -load_pins $loads \
    -location [microns $point] -buffer_name clk_trunk_$stage -net_name clk_trunk_$stage]
  set buffer [$block findInst [get_full_name $added]]
  [[$buffer getFirstOutput] getNet] setSigType CLOCK
  lappend fixed_buffers $buffer
  set loads [get_pins [$buffer getName]/A]
  puts "trunk buffer [$buffer getName] at [microns $point]"
}
$clk_net setSigType CLOCK

# leaf nets
# A leaf net is a clock net that reaches a register or macro clock pin. The flop and macro pins are told by
# master and pin name, since the database and the timer escape instance names differently.
set register_ports {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set register_ports [get_property [get_cells -of_objects $pin] ref_name]/[get_property $pin lib_pin_name] 1
}
foreach iterm $macro_clock_pins {
  dict set register_ports [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName] 1
}
proc is_leaf {net} {
  foreach iterm [$net getITerms] {
    if {[dict exists $::register_ports [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]]} {
      return 1
    }
  }
  return 0
}

# The tree builder sometimes hangs a flop straight on a branch net, which then also counts as a leaf net and
# loses the trunk layers. Each such flop moves to the leaf net of the nearest buffer on that branch.
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getName] eq [$clk_net getName]} continue
  set buffers {}
  set flops {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set output [[$iterm getInst] getFirstOutput]
    if {[dict exists $register_ports [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]]} {
      lappend flops $iterm
    } elseif {[is_repeater [$iterm getInst]] && [$output getNet] ne "NULL"} {
      lappend buffers $output
    }
  }
  if {![llength $flops] || ![llength $buffers]} continue
  foreach iterm $flops {
    lassign [centre $iterm] x y
    set best {}
    foreach output $buffers {
      lassign [centre $output] bx by
      set distance [expr {abs($bx - $x) + abs($by - $y)}]
      if {![llength $best] || $distance < [lindex $best 1]} {
        set best [list [$output getNet] $distance]
      }
    }
    $iterm disconnect
    $iterm connect [lindex $best 0]
    puts "[$iterm getName] moved from branch [$net getName] to [[lindex $best 0] getName]"
  }
}

# macros onto the register tree
# Each macro clock pin gets a leaf buffer of its own next to the pin, fed from the branch net that feeds the
# nearest ungated leaf buffer. The macro is then clocked at the depth of the flops around it. Ungated nets are
# those reached from clk through buffers and inverters alone.
set ungated {}
set frontier [list $clk_net]
while {[llength $frontier]} {
  set next {}
  foreach net $frontier {
    dict set ungated [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [is_repeater [$iterm getInst]]} {
        lappend next [[[$iterm getInst] getFirstOutput] getNet]
      }
    }
  }
  set frontier $next
}
set leaf_buffers {}
foreach name [dict keys $ungated] {
  set net [$block findNet $name]
  if {![is_leaf $net]} continue
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [is_repeater [$driver getInst]]} {
    lappend leaf_buffers [$driver getInst]
  }
}
set index 0
foreach iterm $macro_clock_pins {
  set point [centre $iterm]
  lassign $point x y
  set best {}
  foreach buffer $leaf_buffers {
    lassign [centre [$buffer getFirstOutput]] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {![llength $best] || $distance < [lindex $best 1]} {
      set best [list $buffer $distance]
    }
  }
  set leaf_buffer [lindex $best 0]
  set branch ""
  foreach input [$leaf_buffer getITerms] {
    if {[$input isInputSignal]} {
      set branch [$input getNet]
    }
  }
  $iterm connect $branch
  set added [insert_buffer -buffer_cell [[$leaf_buffer getMaster] getName] -load_pins [get_pins [$iterm getName]] \
    -location [microns $point] -buffer_name clk_macro_$index -net_name clk_macro_$index]
  [[[$block findInst [get_full_name $added]] getFirstOutput] getNet] setSigType CLOCK
  puts "[$iterm getName] on its own leaf buffer [get_full_name $added] from [$branch getName]"
  incr index
}

# trunk rule on every clock net above the leaf level
set upper 0
set leaves 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  if {[is_leaf $net]} {
    incr leaves
  } else {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr upper
  }
}
puts "$upper clock nets above the leaf level take the trunk rule, $leaves leaf nets keep the default rule"

# branch drivers
# The east strip is a narrow column behind the parity block, so the last branch points of the H-tree can sit
# 100 um and more from the leaf buffers that they feed, with up to 130 ps of slew there. A branch buffer whose
# loads see more than CTS_BRANCH_SLEW is moved to the middle of its loads. Its input net then carries the long
# wire to one or two loads, and no stage is added. The trunk, the roots at the tap and the pclk root keep
# their places.
set moved 0
for {set pass 0} {$pass < 3} {incr pass} {
  estimate_parasitics -placement
  set moved_now 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [is_leaf $net]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_repeater [$driver getInst]] || [$driver getInst] in $fixed_buffers} continue
    set worst 0.0
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set worst [expr {max($worst, [get_property [get_pins [$iterm getName]] slew_max])}]
      lassign [centre $iterm] x y
      lappend xs $x
      lappend ys $y
    }
    if {$worst <= $::env(CTS_BRANCH_SLEW)} continue
    set middle [list [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]] [lindex [lsort -integer $ys] [expr {[llength $ys] / 2}]]]
    puts [format "branch %s moved from %s to %s, %.1f ps at its loads" [[$driver getInst] getName] \
      [microns [centre $driver]] [microns $middle] $worst]
    [$driver getInst] setLocation {*}$middle
    incr moved_now
  }
  incr moved $moved_now
  if {!$moved_now} break
}
puts "$moved branch buffers moved"

# branch splits
# A branch buffer of the H-tree's last level can feed twenty leaf buffers over 100 um, and moving it cannot
# bring the slew at its loads under CTS_BRANCH_SLEW (up to 65 ps at SS on run r07). Such a buffer gets a twin
# of the same cell on the same input net: the loads are split at the median of the longer side of their box,
# and each buffer sits in the middle of its half. The depth of the tree does not change. Only a buffer with at
# least CTS_SPLIT_FANOUT loads is split: where a few loads lie far apart, the slew comes from the wire, and a
# twin in the middle of a far half lengthens its input wire (23 ps more insertion on a clock-gate branch in a
# trial on the run r07 placement). A leaf buffer whose registers see more than CTS_LEAF_SLEW is split the same
# way; its twin's net stays a leaf net on the signal layers.
proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}
proc middle_of {iterms} {
  set xs [lsort -integer [lmap iterm $iterms {lindex [centre $iterm] 0}]]
  set ys [lsort -integer [lmap iterm $iterms {lindex [centre $iterm] 1}]]
  set half [expr {[llength $iterms] / 2}]
  return [list [lindex $xs $half] [lindex $ys $half]]
}
set split 0
for {set pass 0} {$pass < 2} {incr pass} {
  estimate_parasitics -placement
  set split_now 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set leaf [is_leaf $net]
    set limit [expr {$leaf ? $::env(CTS_LEAF_SLEW) : $::env(CTS_BRANCH_SLEW)}]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_repeater [$driver getInst]] || [$driver getInst] in $fixed_buffers} continue
    set loads {}
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
        set worst [expr {max($worst, [get_property [get_pins [$iterm getName]] slew_max])}]
      }
    }
    if {$worst <= $limit || [llength $loads] < $::env(CTS_SPLIT_FANOUT)} continue
    set xs [lmap iterm $loads {lindex [centre $iterm] 0}]
    set ys [lmap iterm $loads {lindex [centre $iterm] 1}]
    set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
    set ordered [lsort -command [list apply {{axis a b} {
      expr {[lindex [centre $a] $axis] - [lindex [centre $b] $axis]}
    }} $axis] $loads]
    set half [expr {[llength $ordered] / 2}]
    set first [lrange $ordered 0 [expr {$half - 1}]]
    set second [lrange $ordered $half end]
    set inst [$driver getInst]
    set twin [odb::dbInst_create $block [$inst getMaster] clk_split_[expr {$split + $split_now}]]
    set twin_net [odb::dbNet_create $block clk_split_net_[expr {$split + $split_now}]]
    $twin_net setSigType CLOCK
    foreach iterm [$twin getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect [input_net $inst]
      } elseif {[$iterm isOutputSignal]} {
        $iterm connect $twin_net
      }
    }
    foreach iterm $second {
      $iterm disconnect
      $iterm connect $twin_net
    }
    $inst setLocation {*}[middle_of $first]
    $twin setLocation {*}[middle_of $second]
    $twin setPlacementStatus PLACED
    if {!$leaf} {
      assign_ndr -ndr clock_trunk -net [$twin_net getName]
    }
    puts [format "branch %s split in two with %s, %d and %d loads, %.1f ps at its loads before" [$inst getName] \
      [$twin getName] [llength $first] [llength $second] $worst]
    incr split_now
  }
  incr split $split_now
  if {!$split_now} break
}
puts "$split branch buffers split"

detailed_placement
estimate_parasitics -placement

# The interface budgets follow the built tree, so the constraints are read again now.
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
free_test_inputs
set_false_path -from [get_ports {scan_en test_mode}]
estimate_parasitics -placement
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

estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
write_db $work/9_cts.odb
