# Last repairs on the routed ECO database by threshold-voltage swap
# A cell of the kit and its faster flavours (R, L, SL) share one footprint and one pin layout, so a swap moves
# no cell and changes no wire. The route's extraction therefore stays true, and the slack that this stage
# reads after its swaps is the slack of the final layout, where a repair that rebuffers or resizes would be
# judged on estimated wires again. The stage repairs what the ECO rounds leave:
# - setup endpoints below SWAP_SETUP_MARGIN at the slow corner: on each one's worst path, the cells with the
#   largest delay take the next faster flavour, one cell a pass;
# - nets over a slew limit: their driver takes the next faster flavour.
# A swap that does not raise the slack or slew it was made for, or that lowers the worst hold slack through the
# cell to below HOLD_MARGIN, is taken back. Whatever is left stops the stage with an error.
source flow/common.tcl

read_db $work/10_eco.odb
define_corners slow fast
foreach lib [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(FAST_CELL_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -corner fast $lib
}
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1

# Constraints as in the ECO stage: the test inputs are free so that the shift paths into the scan inputs are
# held to the hold margin too, and the paths from scan_en and test_mode belong to the shift mode at 10 ns.
# They are read after the extraction, since the port budgets count from the clock arrivals that they measure.
proc constrain {} {
  uplevel #0 {
    read_constraints $::env(SDC_FUNC)
    free_test_inputs
    set_false_path -from [get_ports {scan_en test_mode}]
  }
}

# The ECO stage's last extraction is of this database. The stage does not extract again: extract_parasitics
# drops the router's patches from memory, and the database written after it lost them (first trial of this
# stage: 21,681 M2 and 1,695 M3 minimum-area violations in the sign-off route check).
set spef $work/10_eco_after.spef
read_spef -corner slow $spef
read_spef -corner fast $spef
constrain

proc record {line} {
  puts $line
  set handle [open $::work/10_swap_summary.txt a]
  puts $handle $line
  close $handle
}
file delete $work/10_swap_summary.txt

proc slew_violators {} {
  set report $::work/10_swap_slew.rpt
  report_check_types -max_slew -violators > $report
  set handle [open $report]
  set pins {}
  foreach line [split [read $handle] "\n"] {
    if {[string match "*VIOLATED*" $line]} {
      lappend pins [lindex $line 0]
    }
  }
  close $handle
  return $pins
}

proc figures {label} {
  set line [format "%-13s setup WNS %6.1f ps, TNS %7.1f ps, hold WNS %6.1f ps, TNS %7.1f ps, %d slew violations" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]] \
    [llength [slew_violators]]]
  record $line
}

# the next faster flavour of a cell, or nothing
proc faster {master} {
  foreach {from to} {_R _L _L _SL} {
    if {[string match "*$from" $master]} {
      set name [string range $master 0 end-[string length $from]]$to
      set cell [get_lib_cells -quiet */$name]
      if {$cell ne "" && ![get_property [lindex $cell 0] dont_use]} {
        return $name
      }
      return ""
    }
  }
  return ""
}

proc worst_hold {inst} {
  set worst 1e9
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Clock buffers and gates keep their flavour: a swap there moves the clock arrival of every register behind them.
proc is_clock_cell {inst} {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return 1
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# Swap one cell, and keep the swap only if the slack that it was made for rises and no hold slack at the fast
# corner through the cell falls below the hold margin.
set swaps {}
proc try_swap {inst measure} {
  set block [ord::get_db_block]
  set old [[$inst getMaster] getName]
  set new [faster $old]
  if {$new eq ""} {
    return 0
  }
  set sta_inst [get_cells [$inst getName]]
  set before [eval $measure]
  set hold_before [worst_hold $sta_inst]
  replace_cell $sta_inst [lindex [get_lib_cells */$new] 0]
  set after [eval $measure]
  set hold [worst_hold $sta_inst]
  if {$after <= $before || ($hold < $::env(HOLD_MARGIN) && $hold < $hold_before)} {
    replace_cell $sta_inst [lindex [get_lib_cells */$old] 0]
    return 0
  }
  lappend ::swaps [list [$inst getName] $old $new]
  record [format "swap %-45s %-24s -> %-24s %+.1f ps -> %+.1f ps, hold %.1f ps" \
    [$inst getName] $old $new $before $after $hold]
  return 1
}

figures "routed ECO"
set margin $::env(SWAP_SETUP_MARGIN)
set tried {}

# setup
# Path objects do not outlive a change of the netlist, so each pass first takes the endpoints and their cells
# by name.
for {set pass 1} {$pass <= 50} {incr pass} {
  set work_list {}
  foreach end [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max $margin] {
    set stages {}
    set previous ""
    foreach pin [[$end path] pins] {
      set arrival [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
      if {$previous ne "" && [get_property $pin direction] eq "output"} {
        lappend stages [list [expr {$arrival - $previous}] [get_full_name [get_cells -of_objects $pin]]]
      }
      set previous $arrival
    }
    lappend work_list [list [get_full_name [$end pin]] [lsort -real -decreasing -index 0 $stages]]
  }
  if {![llength $work_list]} break
  set progress 0
  foreach entry $work_list {
    lassign $entry endpoint stages
    set measure "get_property \[get_pins {$endpoint}\] slack_max"
    # cells on the data path by their own delay, largest first
    foreach stage $stages {
      set inst [[ord::get_db_block] findInst [lindex $stage 1]]
      if {$inst eq "NULL" || [is_clock_cell $inst] || [dict exists $tried [$inst getName]]} continue
      dict set tried [$inst getName] 1
      if {[try_swap $inst $measure]} {
        set progress 1
        break
      }
    }
  }
  if {!$progress} break
}

# slew
set drivers {}
foreach pin_name [slew_violators] {
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} continue
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} continue
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    dict set drivers [get_full_name [get_cells -of_objects $driver]] $pin_name
  }
}
dict for {name pin_name} $drivers {
  set inst [[ord::get_db_block] findInst $name]
  set measure "expr {-\[get_property \[get_pins {$pin_name}\] slew_max\]}"
  while {[try_swap $inst $measure]} {}
}

# The timing is judged again on the extraction, read once more for every net: in the first trial of this stage
# (on run r49's first ECO round), the session's worst setup slack after the swaps read -356 ps, where a new
# session on the same database and extraction read +7.2 ps.
report_checks -path_delay max -group_path_count 3 -digits 1 > $work/10_swap_session.rpt
read_spef -corner slow $spef
read_spef -corner fast $spef
constrain
figures "after swaps"
report_checks -path_delay max -group_path_count 3 -fields {slew cap} -digits 1 > $work/10_swap_setup.rpt
report_checks -path_delay min -group_path_count 3 -digits 1 > $work/10_swap_hold.rpt
record "[llength $swaps] cells swapped to a faster flavour"
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set slews [llength [slew_violators]]

write_db $work/10_swap.odb
if {$setup < 0 || $hold < 0 || $slews} {
  error "the swaps left setup WNS $setup ps, hold WNS $hold ps and $slews slew violations"
}
