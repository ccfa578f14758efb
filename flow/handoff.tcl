# Abstract LEF and supply netlist for the chip level
source flow/common.tcl

set handoff $::env(HANDOFF)
read_db $handoff/wcc.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set x0 [$die xMin]
set y0 [$die yMin]
set x1 [$die xMax]
set y1 [$die yMax]

# supply netlist
write_verilog -include_pwr_gnd -remove_cells $::env(FILL_CELLS) $handoff/wcc_supply.v

proc microns {dbu} {
  set text [format %.6f [um $dbu]]
  regsub {\.?0+$} $text {} text
  return [expr {$text eq "" || $text eq "-" ? 0 : $text}]
}

proc rect {x0 y0 x1 y1} {
  return "RECT [microns $x0] [microns $y0] [microns $x1] [microns $y1] ;"
}

# gaps between merged intervals, from low to high
proc gaps {intervals low high} {
  set found {}
  set at $low
  foreach interval [lsort -integer -index 0 $intervals] {
    lassign $interval start end
    if {$start > $at} {
      lappend found [list $at [expr {min($start, $high)}]]
    }
    set at [expr {max($at, $end)}]
  }
  if {$at < $high} {
    lappend found [list $at $high]
  }
  return $found
}

# pins
set lines [list "VERSION 5.8 ;" {BUSBITCHARS "[]" ;} {DIVIDERCHAR "/" ;} \
  "UNITS" "  DATABASE MICRONS [$tech getDbUnitsPerMicron] ;" "END UNITS" "" \
  "MACRO wcc" "  CLASS BLOCK ;" "  ORIGIN [microns [expr {-$x0}]] [microns [expr {-$y0}]] ;" "  FOREIGN wcc 0 0 ;" \
  "  SIZE [microns [expr {$x1 - $x0}]] BY [microns [expr {$y1 - $y0}]] ;" "  SYMMETRY X Y ;"]
set edge_pins {}
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  set name [$bterm getName]
  set use [$bterm getSigType]
  if {$use eq "SIGNAL" && [$bterm getNet] ne "NULL" && [[$bterm getNet] getSigType] eq "CLOCK"} {
    set use CLOCK
  }
  lappend lines "  PIN $name" "    DIRECTION [$bterm getIoType] ;" "    USE $use ;"
  foreach bpin [$bterm getBPins] {
    lappend lines "    PORT"
    set layer ""
    foreach box [$bpin getBoxes] {
      set box_layer [[$box getTechLayer] getName]
      if {$box_layer ne $layer} {
        set layer $box_layer
        lappend lines "      LAYER $layer ;"
      }
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] bx0 by0 bx1 by1
      lappend lines "        [rect [expr {$bx0 - $x0}] [expr {$by0 - $y0}] [expr {$bx1 - $x0}] [expr {$by1 - $y0}]]"
      if {$use in {POWER GROUND}} continue
      if {$by0 == $y0} {
        dict lappend edge_pins $box_layer,south [list $bx0 $bx1 [expr {$by1 - $by0}]]
      } elseif {$by1 == $y1} {
        dict lappend edge_pins $box_layer,north [list $bx0 $bx1 [expr {$by1 - $by0}]]
      } elseif {$bx0 == $x0} {
        dict lappend edge_pins $box_layer,west [list $by0 $by1 [expr {$bx1 - $bx0}]]
      } elseif {$bx1 == $x1} {
        dict lappend edge_pins $box_layer,east [list $by0 $by1 [expr {$bx1 - $bx0}]]
      } else {
        error "$name has a shape on $box_layer off the die edge"
      }
    }
    lappend lines "    END"
  }
  lappend lines "  END $name"
}

# obstructions
# Every layer below the supply pins is blocked over the whole die, except a notch at each signal pin, one
# spacing wider than the pin on either side and as deep as the pin, so that the level above reaches the pin
# from outside the die only.
lappend lines "  OBS"
foreach layer_name $::env(ABSTRACT_LAYERS) {
  set layer [$tech findLayer $layer_name]
  if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
    error "$layer_name is not a routing layer"
  }
  set spacing [$layer getSpacing]
  set depth [dict create south 0 north 0 west 0 east 0]
  foreach side {south north west east} {
    if {[dict exists $edge_pins $layer_name,$side]} {
      foreach pin [dict get $edge_pins $layer_name,$side] {
        dict set depth $side [expr {max([dict get $depth $side], [lindex $pin 2])}]
      }
    }
  }
  set boxes [list [list [expr {$x0 + [dict get $depth west]}] [expr {$y0 + [dict get $depth south]}] \
    [expr {$x1 - [dict get $depth east]}] [expr {$y1 - [dict get $depth north]}]]]
  foreach side {south north west east} {
    set deep [dict get $depth $side]
    if {!$deep} continue
    set clear {}
    set behind {}
    if {[dict exists $edge_pins $layer_name,$side]} {
      foreach pin [dict get $edge_pins $layer_name,$side] {
        lassign $pin start end pin_depth
        lappend clear [list [expr {$start - $spacing}] [expr {$end + $spacing}]]
        if {$pin_depth < $deep} {
          lappend behind [list [expr {$start - $spacing}] [expr {$end + $spacing}] $pin_depth]
        }
      }
    }
    if {$side in {south north}} {
      set low $x0
      set high $x1
    } else {
      set low [expr {$y0 + [dict get $depth south]}]
      set high [expr {$y1 - [dict get $depth north]}]
    }
    set strips [gaps $clear $low $high]
    foreach interval $behind {
      lassign $interval start end pin_depth
      lappend strips [list [expr {max($start, $low)}] [expr {min($end, $high)}] $pin_depth]
    }
    foreach strip $strips {
      lassign $strip start end from
      if {$from eq ""} {
        set from 0
      }
      switch $side {
        south { lappend boxes [list $start [expr {$y0 + $from}] $end [expr {$y0 + $deep}]] }
        north { lappend boxes [list $start [expr {$y1 - $deep}] $end [expr {$y1 - $from}]] }
        west { lappend boxes [list [expr {$x0 + $from}] $start [expr {$x0 + $deep}] $end] }
        east { lappend boxes [list [expr {$x1 - $deep}] $start [expr {$x1 - $from}] $end] }
      }
    }
  }
  lappend lines "    LAYER $layer_name ;"
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    lappend lines "      [rect [expr {$bx0 - $x0}] [expr {$by0 - $y0}] [expr {$bx1 - $x0}] [expr {$by1 - $y0}]]"
  }
  puts "$layer_name: [llength $boxes] obstruction rectangles"
}
lappend lines "  END" "END wcc" "" "END LIBRARY"

set lef [open $handoff/wcc.lef w]
puts $lef [join $lines \n]
close $lef
