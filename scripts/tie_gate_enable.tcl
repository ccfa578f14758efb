# Copy of a database with the enable of one macro's clock gate tied low, for the clock report to fail on
read_db $::env(GATE_FAULT_IN)
set block [ord::get_db_block]

# the gate in front of the macro
set macro [$block findInst $::env(GATE_FAULT_MACRO)]
if {$macro eq "NULL" || ![[$macro getMaster] isBlock]} {
  error "$::env(GATE_FAULT_MACRO) is not a macro of this database"
}
set gate NULL
foreach iterm [$macro getITerms] {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || ![$iterm isInputSignal]} continue
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
    set gate [$driver getInst]
  }
}
if {$gate eq "NULL"} {
  error "no clock gate drives the clock pin of [$macro getName]"
}

# ENA onto a tie cell of its own
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] gate_fault_tie]
set box [$gate getBBox]
$tie setLocation [$box xMin] [$box yMin]
$tie setPlacementStatus PLACED
set tie_net [odb::dbNet_create $block gate_fault_net]
[$tie findITerm L] connect $tie_net
set enable [$gate findITerm ENA]
set old_net [$enable getNet]
$enable disconnect
$enable connect $tie_net
puts "[$gate getName]/ENA moved from [$old_net getName] to gate_fault_net, driven by gate_fault_tie"

write_db $::env(GATE_FAULT_OUT)
