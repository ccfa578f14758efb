# Copy of a routed database with one trunk run moved to M5, for the clock-layer report to fail on
read_db $::env(TRUNK_FAULT_IN)
set block [ord::get_db_block]
set rule [$block findNonDefaultRule clock_trunk]
if {$rule eq "NULL"} {
  error "the database has no clock_trunk rule"
}

# longest M6 run of a trunk-rule net
proc shapes_of {net} {
  set shapes {}
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $iterator begin [$net getWire]
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} continue
      lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $shapes
}
set chosen {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne $rule || [$net getWire] eq "NULL"} continue
  foreach shape [shapes_of $net] {
    lassign $shape layer x0 y0 x1 y1
    if {$layer eq "M6" && (![llength $chosen] || $x1 - $x0 > [lindex $chosen 2])} {
      set chosen [list $net $shape [expr {$x1 - $x0}]]
    }
  }
}
if {![llength $chosen]} {
  error "no trunk-rule net has an M6 run"
}
lassign $chosen net moved

# The wire is written again shape by shape, each as a path of its own, with the chosen run on M5 at the
# default width. The vias are left out, since only the clock-layer report reads this copy.
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set shapes [shapes_of $net]
odb::dbWire_destroy [$net getWire]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
foreach shape $shapes {
  lassign $shape layer x0 y0 x1 y1
  set width [expr {min($x1 - $x0, $y1 - $y0)}]
  set half [expr {$width / 2}]
  if {$shape eq $moved} {
    $encoder newPath [$tech findLayer M5] ROUTED
  } else {
    set layer_rule [$rule getLayerRule [$tech findLayer $layer]]
    if {$layer in {M6 M7} && $layer_rule ne "NULL"} {
      $encoder newPath [$tech findLayer $layer] ROUTED $layer_rule
    } else {
      $encoder newPath [$tech findLayer $layer] ROUTED
    }
  }
  if {$x1 - $x0 >= $y1 - $y0} {
    set y [expr {($y0 + $y1) / 2}]
    $encoder addPoint [expr {$x0 + $half}] $y
    $encoder addPoint [expr {$x1 - $half}] $y
  } else {
    set x [expr {($x0 + $x1) / 2}]
    $encoder addPoint $x [expr {$y0 + $half}]
    $encoder addPoint $x [expr {$y1 - $half}]
  }
}
$encoder end
lassign $moved layer x0 y0 x1 y1
puts [format "moved an M6 run of %s to M5: %.2f um at %.2f %.2f" [$net getName] [expr {double($x1 - $x0) / $dbu}] \
  [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}]]
write_db $::env(TRUNK_FAULT_OUT)
