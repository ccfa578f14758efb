# Grid trial: the supply grid of flow/grid_pdn.tcl rebuilt on a copy of a routed database, so that the
# sign-off command's ir check (which needs routed nets for its power) can judge a grid before a full build.
# The signal wires are kept as they are, so the result is only an IR figure: it is never routed or signed off.
# Env: TRIAL_IN (routed .odb), TRIAL_OUT (.odb), and the grid settings of flow/flow.mk.
source flow/common.tcl
read_db $::env(TRIAL_IN)
set block [ord::get_db_block]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
  foreach bterm [$net getBTerms] { foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin } }
}
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
source flow/grid_pdn.tcl
pdngen
remove_stacked_top_vias
check_supply 0
write_db $::env(TRIAL_OUT)
