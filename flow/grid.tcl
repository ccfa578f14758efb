# Taps and the power grid
source flow/common.tcl

read_db $work/5_pins.odb

# taps, with the rows cut back around every macro by its halo
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# Hard blockages over the halos keep global placement out of them too, not only the legalizer.
foreach inst [macros] {
  set box [$inst getBBox]
  set halo [expr {round($::env(MACRO_HALO) * [[ord::get_db_block] getDbUnitsPerMicron])}]
  odb::dbBlockage_create [ord::get_db_block] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: follow-pin rails on M1 and M2, fed by via stacks from the M9 straps, which are the block's pins
# The M8 straps form a grid of their own. In one grid with the rails, pdngen drops every stack that would land
# between two M8 straps, because the M8 pad of the stack is narrower than the layer's minimum width.
set mesh_pitch $::env(MESH_PITCH)
define_pdn_grid -name rails -voltage_domains CORE -pins M9
add_pdn_stripe -grid rails -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid rails -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid rails -layer M9 -width 1.6 -spacing 0.4 -pitch $mesh_pitch -offset 2.0 -extend_to_boundary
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
# row boundary 0.54 um apart from the core edge, VDD on the next one. The M9 straps are the pins and carry
# the current, so the M8 straps only tie them together.
define_pdn_grid -name mesh -voltage_domains CORE
add_pdn_stripe -grid mesh -layer M8 -width 0.16 -spacing 0.11 -pitch $mesh_pitch -offset 1.62
add_pdn_connect -grid mesh -layers {M8 M9} -cut_pitch 0.114

# macro grid: M5 straps across each macro's M4 supply pins, tied up to the M8 straps
define_pdn_grid -name macros -voltage_domains CORE -macro -cells [lsort -unique [lmap inst [macros] {[$inst getMaster] getName}]] \
  -halo [lrepeat 4 $::env(MACRO_HALO)] -grid_over_boundary
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.5
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch 0.114

pdngen

check_supply 0

write_db $work/6_grid.odb
