# Enable timing of every clock gate on a final database, setup at the slow corner and hold at the fast one
source flow/common.tcl

set database $::env(ENABLES_DB)
set spef $::env(ENABLES_SPEF)
set fast_spef [expr {[info exists ::env(ENABLES_FAST_SPEF)] && $::env(ENABLES_FAST_SPEF) ne "" ? $::env(ENABLES_FAST_SPEF) : $spef}]
foreach file [list $database $spef $fast_spef] {
  if {![file readable $file]} {
    error "can't read $file"
  }
}

# database and libraries, as in the final stage
read_db $database
define_corners slow fast
foreach lib [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(FAST_CELL_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -corner fast $lib
}
set_dont_use $::env(DONT_USE_CELLS)

# parasitics, then constraints
# The port delays refer to the register that at_mean_arrival picks when the constraints are read, so they are
# read on the extraction, as the final stage does.
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef -corner slow $spef
read_spef -corner fast $fast_spef
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
report_parasitic_annotation
report_worst_slack -max
report_worst_slack -min

# clock gates
# A cell is taken as a clock gate when its clock pin both passes to an output and checks an input.
set gate_cells {}
foreach cell [get_lib_cells */*] {
  set checked {}
  set passed {}
  foreach arcs [$cell timing_arc_sets] {
    if {[$arcs role] eq "setup"} {
      dict set checked [[$arcs from] name] 1
    } elseif {[$arcs role] eq "combinational" && [$arcs from] ne "NULL"} {
      dict set passed [[$arcs from] name] 1
    }
  }
  foreach pin [dict keys $checked] {
    if {[dict exists $passed $pin]} {
      dict set gate_cells [get_name $cell] $pin
    }
  }
}

set gates {}
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  if {[dict exists $gate_cells $master]} {
    lappend gates [list [get_full_name $inst] $master $inst [dict get $gate_cells $master]]
  }
}
if {![llength $gates]} {
  error "$database has no clock gate"
}
puts "[llength $gates] clock gates"

# A path end lives only until the next search, so its figures are read at once.
proc worst_end {pin side corner} {
  set ends [find_timing_paths -to $pin -path_delay $side -corner $corner -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    error "[get_full_name $pin] has no $side path at the $corner corner"
  }
  set end [lindex $ends 0]
  return [list [sta::time_sta_ui [$end slack]] [get_full_name [get_property $end startpoint]] \
    [sta::time_sta_ui [$end target_clk_delay]]]
}

# enable pins
set out [open $::env(ENABLES_OUT) w]
puts $out [join {instance cell setup_ps hold_ps setup_start hold_start clock_ps} \t]
set failed 0
set spares 0
foreach gate [lsort -index 0 $gates] {
  lassign $gate name master inst clock_pin
  set enable {}
  set clocked 0
  foreach pin [get_pins -of_objects $inst] {
    set pin_name [get_property $pin lib_pin_name]
    if {$pin_name eq "ENA"} {
      set enable $pin
    } elseif {$pin_name eq $clock_pin && [llength [get_property $pin clocks]]} {
      set clocked 1
    }
  }
  # Spare gates are placed with their inputs tied, so they have no clock and nothing to time.
  if {[string match spare_* $name] && !$clocked} {
    incr spares
    continue
  }
  if {$enable eq ""} {
    puts "Error: $name ($master) has no ENA pin"
    incr failed
    continue
  }
  if {[catch {
    lassign [worst_end $enable max slow] setup setup_start clock
    lassign [worst_end $enable min fast] hold hold_start
  } message]} {
    puts "Error: $message"
    incr failed
    continue
  }
  puts $out [join [list $name $master [format %.2f $setup] [format %.2f $hold] $setup_start $hold_start \
    [format %.2f $clock]] \t]
}
close $out
puts "[expr {[llength $gates] - $spares - $failed}] gate enables timed, $spares spare gates left out"
if {$failed} {
  error "$failed clock gate enables could not be timed"
}

# worst enable paths in full
set report [file rootname $::env(ENABLES_OUT)].rpt
report_checks -path_delay max -corner slow -group_path_count 3 -endpoint_path_count 1 -to [get_pins */ENA] \
  -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 2 > $report
report_checks -path_delay min -corner fast -group_path_count 3 -endpoint_path_count 1 -to [get_pins */ENA] \
  -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 2 >> $report
