# Spare cells and their ties, as placed and connected in a database
source flow/common.tcl

set file $::env(SPARE_DB)
read_db $file
set block [ord::get_db_block]

set spares {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    lappend spares [list [$inst getName] $inst]
  }
}
if {![llength $spares]} {
  error "$file holds no spare cells"
}

# one line per cell
# The pins are the net of every input, with CLK of a spare flop on its clock net, and for a tie the net it
# drives. A spare whose output drives a net is in use, and its outputs are listed too.
set lines [list "# spare cells of [$block getName] in [file tail $file], place of the cell origin in um" \
  [format "%-24s %-22s %-5s %9s %9s %-6s %s" instance master use x y orient pins]]
set counts {}
set used 0
foreach entry [lsort -dictionary -index 0 $spares] {
  lassign $entry name inst
  set master [[$inst getMaster] getName]
  lassign [$inst getLocation] x y
  set tie [string match *_tie_* $name]
  set in_use 0
  foreach iterm [$inst getITerms] {
    if {!$tie && [$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set in_use 1
    }
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || ([$iterm isOutputSignal] && ($tie || $in_use))} {
      set net [$iterm getNet]
      lappend pins "[[$iterm getMTerm] getName]=[expr {$net eq "NULL" ? "-" : [$net getName]}]"
    }
  }
  set use [expr {$tie ? "tie" : ($in_use ? "used" : "spare")}]
  lappend lines [format "%-24s %-22s %-5s %9.3f %9.3f %-6s %s" $name $master $use [um $x] [um $y] \
    [$inst getOrient] [join [lsort -dictionary $pins]]]
  dict incr counts $master
  incr used $in_use
}

set summary {}
foreach master [lsort [dict keys $counts]] {
  lappend summary "$master [dict get $counts $master]"
}
lappend lines "summary: [join $summary {, }], total [llength $spares], $used in use"

set report [open $::env(SPARE_REPORT) w]
puts $report [join $lines \n]
close $report
puts [lindex $lines end]
