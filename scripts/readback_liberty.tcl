# Read-back of one Liberty view in OpenSTA, against the ports of the final database

set file $::env(READBACK_FILE)
set ports_file $::env(READBACK_PORTS)

read_liberty $file
set cell [get_lib_cells -quiet */wcc]
if {[llength $cell] != 1} {
  error "$file holds no single cell wcc"
}
set library [get_name [$cell liberty_library]]
set lines [list "liberty: $file" "library $library, cell wcc"]

# ports of the final database
set expected {}
set supplies {}
set handle [open $ports_file]
foreach line [split [read $handle] \n] {
  lassign $line kind name direction use
  if {$kind eq "port" && $use in {POWER GROUND}} {
    dict set supplies $name primary_[string tolower $use]
  } elseif {$kind eq "port"} {
    dict set expected $name [string tolower $direction]
  } elseif {$kind ni {die ""}} {
    error "unread line in $ports_file: $line"
  }
}
close $handle

# pins
set found {}
set pin_lines {}
foreach port [get_lib_pins -of_objects $cell] {
  if {[$port is_bus]} {
    set members {}
    set iterator [$port member_iterator]
    while {[$iterator has_next]} {
      lappend members [$iterator next]
    }
    $iterator finish
  } else {
    set members [list $port]
  }
  foreach member $members {
    set name [get_name $member]
    if {[dict exists $found $name]} continue
    set direction [get_property $member direction]
    dict set found $name $direction
    lappend pin_lines [format "  %-28s %-6s %8.3f fF" $name $direction [get_property $member capacitance]]
  }
}
set errors {}
foreach name [dict keys $expected] {
  if {![dict exists $found $name]} {
    lappend errors "port $name is missing"
  } elseif {[dict get $found $name] ne [dict get $expected $name]} {
    lappend errors "pin $name is [dict get $found $name], the port is [dict get $expected $name]"
  }
}
foreach name [dict keys $found] {
  if {![dict exists $expected $name]} {
    lappend errors "pin $name is not a port"
  }
}

# arcs
set roles {}
set related {}
foreach arc_set [$cell timing_arc_sets] {
  set role [$arc_set role]
  dict incr roles $role
  # A clock tree path arc has no related pin, only the clock pin that it ends on.
  set from [$arc_set from]
  dict incr related "[get_name [expr {$from eq "NULL" ? [$arc_set to] : $from}]] $role"
}
lappend lines "[dict size $found] pins, [llength [$cell timing_arc_sets]] arc sets"
dict for {role count} $roles {
  lappend lines [format "  %-24s %5d" $role $count]
}
lappend lines "arc sets by related pin"
foreach key [lsort [dict keys $related]] {
  lappend lines [format "  %-40s %5d" $key [dict get $related $key]]
}

# insertion and supply pins
# OpenSTA keeps no value of a clock tree path arc and no pg_pin that Tcl can reach, so these are taken from
# the text.
lappend lines "clock tree insertion, ps (rise, fall)"
set handle [open $file]
set pin ""
set side ""
set values {}
set insertion {}
set pg_pins {}
foreach line [split [read $handle] \n] {
  if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
    set pin $name
  } elseif {[regexp {^\s*pg_pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
    set pin $name
    dict set pg_pins $name ""
  } elseif {[dict exists $pg_pins $pin] && [regexp {pg_type\s*:\s*(\w+)} $line -> type]} {
    dict set pg_pins $pin $type
  } elseif {[regexp {timing_type\s*:\s*(min|max)_clock_tree_path} $line -> side]} {
    set values {}
  } elseif {$side ne "" && [regexp {values\s*\(\s*"([-\d.eE]+)"} $line -> value]} {
    lappend values $value
    if {[llength $values] == 2} {
      lappend insertion $pin $side {*}$values
      lappend lines [format "  %-6s %s %8.1f %8.1f" $pin $side {*}$values]
      set side ""
    }
  }
}
close $handle
if {![llength $insertion]} {
  lappend errors "no clock tree path arc found"
}
lappend lines "supply pins: $pg_pins"
if {[lsort -stride 2 $pg_pins] ne [lsort -stride 2 $supplies]} {
  lappend errors "supply pins $pg_pins differ from the supply ports $supplies"
}

set verdict [expr {[llength $errors] ? "FAILED" : "read back, pins match the ports"}]
set handle [open $::env(READBACK_REPORT) w]
puts $handle [join [concat $lines pins [lsort $pin_lines] $errors [list $verdict]] \n]
close $handle
puts [join [concat $lines $errors [list $verdict]] \n]
if {[llength $errors]} {
  exit 1
}
