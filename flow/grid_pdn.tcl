# Supply grid definitions and the repair after pdngen, sourced by the grid stage and by a grid trial on a copy
# of a routed database.
# The sizing is derived in doc/physical.rst (Power grid). Settings from flow/flow.mk: MESH_PITCH and
# MESH_OFFSET (M9 straps), M8_PITCH, MACRO_STRAPS and PARITY_STRAPS (M5 width, M5 pitch, M6 and M7 pitch of the
# small macros' and the parity macros' grids), MACRO_HALO.

# core grid: follow-pin rails on M1 and M2, fed by via stacks from the M9 straps, which are the block's pins
# The M8 straps form a grid of their own. In one grid with the rails, pdngen drops every stack that would land
# between two M8 straps, because the M8 pad of the stack is narrower than the layer's minimum width.
define_pdn_grid -name rails -voltage_domains CORE -pins M9
add_pdn_stripe -grid rails -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid rails -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid rails -layer M9 -width 1.6 -spacing 0.4 -pitch $::env(MESH_PITCH) -offset $::env(MESH_OFFSET) -extend_to_boundary
add_pdn_connect -grid rails -layers {M1 M2}
# Each stack from an M9 strap down to a rail is at most two cuts wide. A stack as wide as the 1.6 um strap
# leaves a 1.5 um pad on every layer from M3 to M8 at each rail, about 40 M3 tracks, and with a pad every
# 0.54 um no M3 wire passes under a strap: a third of the vertical tracks then belong to the grid. Global
# routing counts the tracks between the pads as free, and detailed routing then met some 18,000 M3 shorts
# there (development route on the run r07 grid).
add_pdn_connect -grid rails -layers {M2 M9} -cut_pitch 0.114 -max_columns 2

# top mesh: M8 straps across the M9 straps
# The default via array between the top straps breaks the spacing of the kit's GDS rules. Every rail stack
# passes M8, and a 1.6 um strap covers three rails of the other supply, whose stacks then short to it (1,055
# shapes in run r09). Each M8 strap is therefore 0.16 um wide and centred on a rail of its own net: VSS on a
# row boundary, VDD on the next one. M8 carries no signal, and in the core an M8 strap only meets the M9
# straps, so its pitch costs no routing track; over the macros it is where the macro grid comes up.
define_pdn_grid -name mesh -voltage_domains CORE
add_pdn_stripe -grid mesh -layer M8 -width 0.16 -spacing 0.11 -pitch $::env(M8_PITCH) -offset 1.62
add_pdn_connect -grid mesh -layers {M8 M9} -cut_pitch 0.114

# macro grids: M5 straps across each macro's M4 supply pins, continuous M6 and M7 straps over the macro, and
# via arrays at every crossing up to the M8 mesh. Every via lands on a strap, so no stack leaves a small pad
# on a signal track (run r14 stalled on 13,438 single-cut M5-to-M8 stacks). The small macros get the denser
# straps, since their current has the fewest crossings to spread over.
proc macro_grid {name masters m5_width m5_pitch pitch} {
  define_pdn_grid -name $name -voltage_domains CORE -macro -cells $masters \
    -halo [lrepeat 4 $::env(MACRO_HALO)] -grid_over_boundary
  add_pdn_stripe -grid $name -layer M5 -width $m5_width -spacing 0.072 -pitch $m5_pitch -offset 0.5
  add_pdn_stripe -grid $name -layer M6 -width 0.16 -spacing 0.128 -pitch $pitch -offset 0.5
  add_pdn_stripe -grid $name -layer M7 -width 0.16 -spacing 0.128 -pitch $pitch -offset 0.5
  add_pdn_connect -grid $name -layers {M4 M5}
  add_pdn_connect -grid $name -layers {M5 M6} -cut_pitch 0.078
  add_pdn_connect -grid $name -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid $name -layers {M7 M8} -cut_pitch 0.078
}
set macro_masters [lsort -unique [lmap inst [macros] {[$inst getMaster] getName}]]
set parity_masters [lsearch -all -inline $macro_masters fakeram7_64x256]
set small_masters [lsearch -all -inline -not $macro_masters fakeram7_64x256]
if {$small_masters ne ""} { macro_grid macros_small $small_masters {*}$::env(MACRO_STRAPS) }
if {$parity_masters ne ""} { macro_grid macros_parity $parity_masters {*}$::env(PARITY_STRAPS) }

# stacked top vias
# Each M8 strap is centred on a rail of its own net, so where a rail ends under an M9 strap, at a macro grid's
# edge, pdngen leaves the rail's own stack with a V8 array of its own, cut short at that edge, inside the M8-M9
# array of the crossing. The two arrays' cuts stand 57 nm apart and merge into cuts of no legal width (V8.S.1-2
# and V8.W.1 in run r18's sign-off DRC, at the M9 straps across the halo edges of the parity macros and of a
# completion map bank). The short array is removed after pdngen: the rail's stack still reaches the M8 strap on
# its own M8 pad, and the crossing's array joins that strap to M9.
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
