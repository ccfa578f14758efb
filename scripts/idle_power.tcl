# Power of the final layout over the idle window of the idle testbench, at the typical corner

foreach name {PLATFORM_DIR MACRO_LIBS SDC_FUNC RCX_RULES IDLE_DB IDLE_VCD IDLE_LIMITS IDLE_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "idle power: $name is not set"
  }
}
foreach name {IDLE_DB IDLE_VCD IDLE_LIMITS SDC_FUNC RCX_RULES} {
  if {![file isfile $::env($name)]} {
    error "idle power: no file $::env($name) ($name)"
  }
}
set scope [expr {[info exists ::env(IDLE_SCOPE)] ? $::env(IDLE_SCOPE) : "wcc_idle_tb/dut"}]
set out $::env(IDLE_OUT)
file mkdir [file dirname $out]
set_thread_count 4
suppress_message STA 1212

# macro figures of the specification's limits, [power] macro_mw.NAME
set macro_mw {}
set section ""
set stream [open $::env(IDLE_LIMITS)]
foreach line [split [read $stream] "\n"] {
  set line [string trim [lindex [split $line "#"] 0]]
  if {[regexp {^\[(.*)\]$} $line -> section]} continue
  if {$section ne "power" || ![string match "macro_mw.*" $line]} continue
  if {![regexp {^macro_mw\.(\w+)\s*=\s*([0-9]+(\.[0-9]*)?)$} $line -> master milliwatts]} {
    close $stream
    error "idle power: unparsed line in \[power\] of $::env(IDLE_LIMITS): $line"
  }
  dict set macro_mw $master $milliwatts
}
close $stream

# typical-corner libraries
# The cells are the kit's TT views of the three Vts that the flow uses. The macros have typical views only.
set kit_lib $::env(PLATFORM_DIR)/lib/NLDM
set cell_libs {}
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set found [glob -nocomplain $kit_lib/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*]
    if {[llength $found] != 1} {
      error "idle power: [llength $found] TT Liberty files for $group $vt in $kit_lib"
    }
    lappend cell_libs [lindex $found 0]
  }
}
foreach lib $::env(MACRO_LIBS) {
  if {![file isfile $lib]} {
    error "idle power: no macro Liberty $lib"
  }
}

# set-up session: constraints, groups and parasitics
# The functional SDC runs in a session of its own. It gives the groups (cells that drive a clock, registers),
# the port drivers and loads, and the parasitics, which are extracted as in the flow's final stage. The kit's
# rules hold one RC model, which stands for the typical corner here.
set spef $out.spef
set setup_groups $out.groups.txt
set setup_sdc $out.mode.sdc
set stream [open $out.setup.tcl w]
puts $stream "suppress_message STA 1212"
puts $stream "foreach lib [list [concat $cell_libs $::env(MACRO_LIBS)]] { read_liberty \$lib }"
puts $stream [list read_db $::env(IDLE_DB)]
puts $stream "set_cmd_units -time ns -capacitance pF -resistance kOhm"
puts $stream [list read_sdc $::env(SDC_FUNC)]
puts $stream "set groups \[open [list $setup_groups] w\]"
puts $stream {foreach pin [get_pins -hierarchical * -filter {direction == output}] {
  if {[llength [get_property $pin clocks]]} { puts $groups "clock [get_full_name [$pin instance]]" }
}
foreach inst [all_registers -cells] { puts $groups "register [get_full_name $inst]" }
puts $groups "period [get_property [get_clocks clk] period]"
close $groups}
puts $stream [list write_sdc -digits 9 $setup_sdc]
puts $stream [list define_process_corner -ext_model_index 0 $::env(RCX_RULES)]
puts $stream [list extract_parasitics -ext_model_file $::env(RCX_RULES)]
puts $stream [list write_spef $spef]
close $stream
file delete $spef $setup_groups $setup_sdc
exec openroad -no_init -no_splash -exit -threads 4 $out.setup.tcl -log $out.setup.log > /dev/null 2>@ stderr
foreach file [list $spef $setup_groups $setup_sdc] {
  if {![file isfile $file]} {
    error "idle power: the set-up session wrote no $file (log $out.setup.log)"
  }
}

# power session
# OpenSTA carries no activity through a clocked arc of a cell without flops, so a macro output and its loads
# would miss the VCD's activity. The macro copies read here give those arcs as combinational, and their power
# tables are the flow's.
foreach lib $cell_libs {
  read_liberty $lib
}
set index 0
foreach lib $::env(MACRO_LIBS) {
  set stream [open $lib]
  set text [read $stream]
  close $stream
  set copy $out.macro$index.lib
  set stream [open $copy w]
  puts -nonewline $stream [regsub -all {timing_type\s*:\s*"?(rising|falling)_edge"?} $text "timing_type : combinational"]
  close $stream
  read_liberty $copy
  incr index
}
read_db $::env(IDLE_DB)
read_spef $spef

# Only the port drivers and loads come from the SDC. With a clock on a pin, OpenSTA takes that clock's ideal
# slew and, where its activity search does not reach, its full rate, whatever the VCD says. A virtual clock
# satisfies read_vcd and leaves every pin to the VCD and the delay calculation, as in the sign-off's power.
set stream [open $setup_sdc]
set text [string map [list "\\\n" " "] [read $stream]]
close $stream
set port_lines [lsearch -all -inline -regexp [split $text "\n"] {^set_(load|drive|driving_cell|input_transition) .*\[get_ports }]
if {![llength $port_lines]} {
  error "idle power: $setup_sdc holds no port driver or load"
}
set_cmd_units -time ns -capacitance pF -resistance kOhm
foreach line $port_lines {
  eval $line
}
set clock_cells {}
set registers {}
set period ""
set stream [open $setup_groups]
foreach line [split [read $stream] "\n"] {
  set kind [lindex [split $line " "] 0]
  set name [string range $line [string length $kind]+1 end]
  switch -- $kind {
    clock {dict set clock_cells $name 1}
    register {dict set registers $name 1}
    period {set period $name}
  }
}
close $stream
if {![string is double -strict $period] || ![dict size $registers] || ![dict size $clock_cells]} {
  error "idle power: $setup_groups lacks the clock period, the registers or the clock cells"
}
create_clock -name vcd_reference -period $period

# activity
read_vcd -scope $scope $::env(IDLE_VCD)

# macros of the layout
set block [ord::get_db_block]
set macro_masters {}
set macro_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict lappend macro_masters [[$inst getMaster] getName] [$inst getName]
    dict set macro_cells [$inst getName] 1
  }
}
if {![dict size $macro_masters]} {
  error "idle power: the layout holds no macro"
}
dict for {master copies} $macro_masters {
  if {![dict exists $macro_mw $master]} {
    error "idle power: $::env(IDLE_LIMITS) gives no \[power\] macro_mw.$master"
  }
}

# power of each instance
# An instance below -1 uW or above 100 mW stops the run, since no cell of this block draws that.
set scene [sta::cmd_scene]
set table [open $out.tsv w]
puts $table "instance\tcell\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw"
set unannotated [open $out.unannotated.txt w]
set pins 0
set annotated 0
set origins {}
set rows {}
set groups {}
foreach group {sequential combinational clock macro} {
  dict set groups $group 0.0
}
foreach inst [sta::network_leaf_instances] {
  set name [get_full_name $inst]
  set cell [get_property $inst ref_name]
  if {[$inst liberty_cell] eq "NULL"} {
    foreach pin [get_pins -quiet -of_objects $inst] {
      if {![$pin is_pwr_gnd] && [get_property $pin direction] eq "output"} {
        error "idle power: no Liberty for $cell ($name)"
      }
    }
    continue
  }
  lassign [sta::instance_power $inst $scene] internal switching leakage total
  if {!($total > -1e-6 && $total < 0.1)} {
    error "idle power: $name ($cell) draws $total W, which is not a power"
  }
  set row [list $name $cell [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$total * 1e3}]]
  lappend rows $row
  puts $table [join $row "\t"]
  # groups as in report_power: macros, then cells that drive a clock (tree buffers and gates), then
  # registers, then the rest
  if {[dict exists $macro_cells $name]} {
    set group macro
  } elseif {[dict exists $clock_cells $name]} {
    set group clock
  } elseif {[dict exists $registers $name]} {
    set group sequential
  } else {
    set group combinational
  }
  dict set groups $group [expr {[dict get $groups $group] + $total * 1e3}]
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    incr pins
    set origin [lindex [get_property $pin activity] 2]
    dict incr origins $origin
    if {$origin in {vcd user}} {
      incr annotated
    } else {
      puts $unannotated "[get_full_name $pin] $origin"
    }
  }
}
close $table
close $unannotated

# totals
set design [lmap value [lrange [sta::design_power $scene] 0 3] {expr {$value * 1e3}}]
lassign $design internal switching leakage tool_total
set sum 0.0
foreach row $rows {
  set sum [expr {$sum + [lindex $row 5]}]
}
if {abs($sum - $tool_total) > 1e-4 * max(1.0, $tool_total)} {
  error "idle power: the instances add up to $sum mW, the design to $tool_total mW"
}
set added 0.0
dict for {master copies} $macro_masters {
  set added [expr {$added + [dict get $macro_mw $master] * [llength $copies]}]
}

puts ""
puts [format "IDLE window %s from the VCD %s" $scope $::env(IDLE_VCD)]
puts [format "IDLE annotated %d of %d pins from the VCD (%.2f%%), the others in %s" \
  $annotated $pins [expr {$pins ? 100.0 * $annotated / $pins : 0.0}] $out.unannotated.txt]
dict for {origin count} $origins {
  puts [format "IDLE pins with activity from %s: %d" $origin $count]
}
puts [format "IDLE total %.3f mW without the macro figures" $tool_total]
puts [format "IDLE total %.3f mW with %.1f mW for %d macros" [expr {$tool_total + $added}] $added [dict size $macro_cells]]
puts [format "IDLE internal %.3f mW, switching %.3f mW, leakage %.3f mW" $internal $switching $leakage]
foreach group {sequential combinational clock macro} {
  set value [dict get $groups $group]
  if {$group eq "macro"} {
    puts [format "IDLE group %-13s %8.3f mW, %.3f mW with the macro figures" $group $value [expr {$value + $added}]]
  } else {
    puts [format "IDLE group %-13s %8.3f mW" $group $value]
  }
}
foreach row $rows {
  lassign $row name cell internal switching leakage total
  if {![dict exists $macro_cells $name]} continue
  set figure [dict get $macro_mw $cell]
  puts [format "IDLE macro %-36s %-16s %7.3f mW, %7.3f mW with %.1f mW" $name $cell $total [expr {$total + $figure}] $figure]
}

# largest groups by hierarchy prefix
# A name without a hierarchy is grouped by its register name (product[*]) or, for the clock tree, buffers and
# spares, by its stem with the numbers replaced (clk_leaf_#).
proc group_name {name} {
  set dot [string first . $name]
  if {$dot > 0} {
    return "[string range $name 0 [expr {$dot - 1}]].*"
  }
  set stem [regsub {\$_\w+_$} $name ""]
  if {[regsub {(\[[0-9]+\])+$} $stem "" stem]} {
    return "$stem\[*\]"
  }
  return [regsub -all {[0-9]+} $stem "#"]
}

set group_power {}
set group_cells {}
set group_flops {}
foreach row $rows {
  lassign $row name cell internal switching leakage total
  if {[dict exists $macro_cells $name]} continue
  set group [group_name $name]
  dict incr group_cells $group
  dict set group_power $group [expr {([dict exists $group_power $group] ? [dict get $group_power $group] : 0.0) + $total}]
  if {[dict exists $registers $name]} {
    dict incr group_flops $group
  }
}
set ranked [lsort -real -decreasing -stride 2 -index 1 $group_power]
puts [format "IDLE %-28s %9s %7s %7s %7s" "largest groups" "mW" "share" "cells" "flops"]
foreach {group power} [lrange $ranked 0 29] {
  set flops [expr {[dict exists $group_flops $group] ? [dict get $group_flops $group] : 0}]
  puts [format "IDLE %-28s %9.3f %6.1f%% %7d %7d" $group $power [expr {100.0 * $power / ($tool_total + $added)}] \
    [dict get $group_cells $group] $flops]
}

puts [format "IDLE instances in %s.tsv" $out]
set share [expr {$pins ? 100.0 * $annotated / $pins : 0.0}]
if {$share < 95.0} {
  error [format "idle power: only %.2f%% of the pins take their activity from the VCD, at least 95%% needed" $share]
}
puts [format "IDLE_POWER_MW %.3f" [expr {$tool_total + $added}]]
