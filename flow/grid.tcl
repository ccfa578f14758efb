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

# core, mesh and macro grids
source flow/grid_pdn.tcl

pdngen
remove_stacked_top_vias

check_supply 0

write_db $work/6_grid.odb
