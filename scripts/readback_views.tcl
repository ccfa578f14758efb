# Read-back of one hand-off view in OpenROAD, against the ports of the final database
source flow/common.tcl

set view $::env(READBACK_VIEW)
set file $::env(READBACK_FILE)
set ports_file $::env(READBACK_PORTS)
set lines [list "$view: $file"]

# The technology's unit, since the LEF view reads into a database without a block
proc microns {dbu} {
  return [format %.3f [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]]
}

proc box_text {box} {
  return "[microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
}

# ports list, one line for the die and one for each port shape
proc read_ports {path} {
  set ports {}
  set handle [open $path]
  foreach line [split [read $handle] \n] {
    if {$line eq ""} continue
    lassign $line kind name direction use layer
    if {$kind eq "die"} {
      set ::die [lrange $line 1 end]
    } elseif {$kind eq "port"} {
      set shapes [expr {[dict exists $ports $name] ? [dict get $ports $name shapes] : {}}]
      lappend shapes [list $layer {*}[lrange $line 5 8]]
      dict set ports $name [dict create direction $direction use $use shapes $shapes]
    } else {
      close $handle
      error "unread line in $path: $line"
    }
  }
  close $handle
  if {![info exists ::die] || ![dict size $ports]} {
    error "$path holds no die or no port"
  }
  return $ports
}

proc compare {what expected found} {
  set missing {}
  set extra {}
  dict for {name value} $expected {
    if {![dict exists $found $name]} {
      lappend missing $name
    }
  }
  dict for {name value} $found {
    if {![dict exists $expected $name]} {
      lappend extra $name
    }
  }
  set differ {}
  dict for {name value} $expected {
    if {[dict exists $found $name] && [dict get $found $name] ne $value} {
      lappend differ "$name ([dict get $found $name], not $value)"
    }
  }
  set errors {}
  foreach {label names} [list missing $missing "not a port" $extra different $differ] {
    if {[llength $names]} {
      lappend errors "$what: [llength $names] pins $label: [lrange $names 0 9][expr {[llength $names] > 10 ? " ..." : ""}]"
    }
  }
  return $errors
}

set errors {}
switch $view {
  ports {
    read_db $file
    set block [ord::get_db_block]
    set out [list "die [box_text [$block getDieArea]]"]
    foreach bterm [$block getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend out "port [$bterm getName] [$bterm getIoType] [$bterm getSigType] [[$box getTechLayer] getName] [box_text $box]"
        }
      }
    }
    set handle [open $ports_file w]
    puts $handle [join [lsort $out] \n]
    close $handle
    lappend lines "[llength [$block getBTerms]] ports, [expr {[llength $out] - 1}] shapes, die [box_text [$block getDieArea]]"
  }

  lef {
    set ports [read_ports $ports_file]
    read_lef $::env(TECH_LEF)
    read_lef $file
    set master [[ord::get_db] findMaster wcc]
    if {$master eq "NULL"} {
      error "$file defines no macro wcc"
    }
    set size "0.000 0.000 [microns [$master getWidth]] [microns [$master getHeight]]"
    lappend lines "class [$master getType], size [lrange $size 2 3], symmetry [expr {[$master getSymmetryX] ? "X" : ""}][expr {[$master getSymmetryY] ? "Y" : ""}]"
    if {$size ne $::die} {
      lappend errors "outline $size differs from the die $::die"
    }
    set expected {}
    dict for {name port} $ports {
      dict set expected $name "[dict get $port direction] [lsort [dict get $port shapes]]"
    }
    set found {}
    set layers {}
    foreach mterm [$master getMTerms] {
      set shapes {}
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend shapes [list [[$box getTechLayer] getName] {*}[box_text $box]]
          dict incr layers [[$box getTechLayer] getName]
        }
      }
      dict set found [$mterm getName] "[$mterm getIoType] [lsort $shapes]"
    }
    lappend errors {*}[compare "pins and their shapes" $expected $found]
    lappend lines "[llength [$master getMTerms]] pins, shapes by layer: $layers"
    set blocked {}
    foreach box [$master getObstructions] {
      dict incr blocked [[$box getTechLayer] getName]
    }
    lappend lines "obstruction rectangles by layer: $blocked"
    if {[lsort [dict keys $blocked]] ne [lsort $::env(ABSTRACT_LAYERS)]} {
      lappend errors "obstructions on [lsort [dict keys $blocked]], not on $::env(ABSTRACT_LAYERS)"
    }
  }

  netlist -
  supply_netlist {
    set ports [read_ports $ports_file]
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
      read_lef -library $lef
    }
    if {$view eq "netlist"} {
      read_libraries
    }
    read_verilog $file
    link_design wcc
    set block [ord::get_db_block]
    set expected {}
    dict for {name port} $ports {
      if {$view eq "supply_netlist" || [dict get $port use] ni {POWER GROUND}} {
        dict set expected $name [dict get $port direction]
      }
    }
    set found {}
    foreach bterm [$block getBTerms] {
      dict set found [$bterm getName] [$bterm getIoType]
    }
    lappend errors {*}[compare "ports" $expected $found]
    lappend lines "[dict size $found] ports, [llength [$block getInsts]] instances, [llength [$block getNets]] nets"

    # The boundary constraints and the parasitics are read against the plain netlist.
    if {$view eq "netlist"} {
      read_constraints $::env(READBACK_SDC)
      lappend lines "read $::env(READBACK_SDC): [llength [all_clocks]] clocks"
      read_spef $::env(READBACK_SPEF)
      lappend lines "read $::env(READBACK_SPEF)"
      sta::redirect_string_begin
      report_parasitic_annotation
      lappend lines {*}[split [string trim [sta::redirect_string_end]] \n]
    }
  }

  default {
    error "unknown view $view"
  }
}

lappend lines {*}$errors [expr {[llength $errors] ? "FAILED" : "read back, pins match the ports"}]
set handle [open $::env(READBACK_REPORT) w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
if {[llength $errors]} {
  exit 1
}
