# Scan chains stitched by placement
# The core flops are cut into vertical stripes of equal count, one chain each. A chain climbs the west half of its
# stripe and comes back down the east half, so it starts and ends near the scan pins on the south edge.
# The APB flops form the last chain. SDFH has only QN, so every stage inverts.

proc location {inst} {
  lassign [$inst getLocation] x y
  return [list [um $x] [um $y]]
}

proc order_stripe {insts} {
  set placed {}
  foreach inst $insts {
    lappend placed [list $inst {*}[location $inst]]
  }
  set placed [lsort -real -index 1 $placed]
  set half [expr {[llength $placed] / 2}]
  set up [lsort -real -index 2 [lrange $placed 0 [expr {$half - 1}]]]
  set down [lsort -real -decreasing -index 2 [lrange $placed $half end]]
  return [lmap entry [concat $up $down] {lindex $entry 0}]
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}


proc stitch {chain insts} {
  set block [ord::get_db_block]
  set net [port_net "scan_in\[$chain\]"]
  foreach inst $insts {
    [$inst findITerm SI] connect $net
    set net [output_net $inst]
  }

  # scan_out gate
  # The interface holds scan_out at 0 in functional use, so the chain reaches its port through an AND with
  # scan_en, placed halfway between the last flop and the pin. Gated with test_mode instead, scan_out would
  # also show the chains in the reset bypass tests, which run with test_mode high and scan_en low.
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set old [$bterm getNet]
  set gated [odb::dbNet_create $block scan_out_gated_$chain]
  $bterm connect $gated
  set gate [odb::dbInst_create $block $::scan_out_gate scan_out_gate_$chain]
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect $::scan_enable
  [$gate findITerm Y] connect $gated
  lassign [[lindex $insts end] getLocation] flop_x flop_y
  set pin [$bterm getBBox]
  $gate setLocation [expr {($flop_x + ([$pin xMin] + [$pin xMax]) / 2) / 2}] [expr {($flop_y + ([$pin yMin] + [$pin yMax]) / 2) / 2}]
  $gate setPlacementStatus PLACED
  remove_dead_drivers $old

  puts [format "scan chain %d: %d flops, %s to %s" $chain [llength $insts] \
    [[lindex $insts 0] getName] [[lindex $insts end] getName]]
  return [llength $insts]
}

set block [ord::get_db_block]
set scan_out_gate [[ord::get_db] findMaster $::env(SCAN_OUT_GATE)]
set scan_enable [[$block findBTerm scan_en] getNet]
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set scan_flops [$inst getName] $inst
  }
}

set domain {}
foreach clock {clk pclk} {
  set members {}
  foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered] {
    set name [[sta::sta_to_db_inst $cell] getName]
    if {[dict exists $scan_flops $name]} {
      lappend members [dict get $scan_flops $name]
      dict unset scan_flops $name
    }
  }
  dict set domain $clock $members
}
if {[dict size $scan_flops]} {
  error "[dict size $scan_flops] scan flops are on neither clock, for example [lindex [dict keys $scan_flops] 0]"
}

set core_flops {}
foreach inst [dict get $domain clk] {
  lappend core_flops [list $inst {*}[location $inst]]
}
set core_flops [lsort -real -index 1 $core_flops]
set chains $::env(SCAN_CHAINS)
set count [llength $core_flops]
set stitched 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last [expr {($chain + 1) * $count / $chains - 1}]
  set stripe [lmap entry [lrange $core_flops $first $last] {lindex $entry 0}]
  incr stitched [stitch $chain [order_stripe $stripe]]
}
incr stitched [stitch $chains [order_stripe [dict get $domain pclk]]]
puts "$stitched scan flops in [expr {$chains + 1}] chains"
