# Copy of a database with one unused spare NAND2 wired into the design, for the spare check to fail on
read_db $::env(SPARE_FAULT_IN)
set block [ord::get_db_block]

set spare [$block findInst $::env(SPARE_FAULT_CELL)]
if {$spare eq "NULL" || ![string match NAND2* [[$spare getMaster] getName]]} {
  error "$::env(SPARE_FAULT_CELL) is not a spare NAND2 of this database"
}
set source [$block findInst {u_refill.state\[0\]$_DFF_P_}]
if {$source eq "NULL"} {
  error "u_refill.state\[0\] is not in this database"
}
set design_net [[$source findITerm QN] getNet]

# A onto the design net, Y onto a net of its own
# dont_touch is lifted for the change only and set again, so that the wiring is the copy's one fault.
set input [$spare findITerm A]
set tie_net [$input getNet]
$spare setDoNotTouch 0
$tie_net setDoNotTouch 0
$input disconnect
$input connect $design_net
[$spare findITerm Y] connect [odb::dbNet_create $block spare_fault_net]
$tie_net setDoNotTouch 1
$spare setDoNotTouch 1
puts "[$spare getName]/A moved from [$tie_net getName] to [$design_net getName], Y onto spare_fault_net"

write_db $::env(SPARE_FAULT_OUT)
