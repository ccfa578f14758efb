# Hold buffers and hold misses by class
source flow/common.tcl

# inputs and margin
set database $::env(HOLD_DB)
set spef [expr {[info exists ::env(HOLD_SPEF)] ? $::env(HOLD_SPEF) : ""}]
set margin $::env(HOLD_MARGIN)
foreach file [concat [list $database] $spef] {
  if {![file readable $file]} {
    error "can't read $file"
  }
}

read_db $database

# libraries at both corners
define_corners slow fast
foreach lib [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(FAST_CELL_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -corner fast $lib
}
set block [ord::get_db_block]

# cells by their Liberty arcs
set ::cells {}
proc cell_info {master} {
  set name [$master getName]
  if {[dict exists $::cells $name]} {
    return [dict get $::cells $name]
  }
  set cell [lindex [get_lib_cells -quiet */$name] 0]
  if {$cell eq ""} {
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL"} {
        error "no Liberty cell for $name"
      }
    }
    dict set ::cells $name [dict create kind physical checked {} clock ""]
    return [dict get $::cells $name]
  }
  set checked {}
  set clock ""
  set passes 0
  foreach arcs [$cell timing_arc_sets] {
    set role [$arcs role]
    if {$role eq "hold"} {
      lappend checked [[$arcs to] name]
      set clock [[$arcs from] name]
    } elseif {$role eq "combinational"} {
      set passes 1
    }
  }
  if {[llength $checked]} {
    set kind [expr {[$master isBlock] ? "macro" : ($passes ? "gate" : "register")}]
  } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
    set kind repeater
  } else {
    set kind logic
  }
  set info [dict create kind $kind checked [lsort -unique $checked] clock $clock]
  dict set ::cells $name $info
  return $info
}

# built tree
set tree 1
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  if {[dict get [cell_info [[$iterm getInst] getMaster]] kind] in {register gate}} {
    set tree 0
  }
}
if {!$tree} {
  error "$database has no clock tree; hold repair and these classes follow the tree"
}

# constraints and parasitics
# The constraints are read at the top level: read from inside a procedure, they fail in a script that
# openroad runs itself.
if {$spef ne ""} {
  set ::clock_tree_built 1
  read_constraints $::env(SDC_FUNC)
  free_test_inputs
  set_false_path -from [get_ports {scan_en test_mode}]
  read_spef -corner slow $spef
  read_spef -corner fast $spef
  set parasitics "extracted ($spef)"
} else {
  set rule [$block findNonDefaultRule clock_trunk]
  if {$rule eq "NULL"} {
    error "$database has no clock_trunk rule"
  }
  set trunk_layers {}
  foreach layer [[ord::get_db_tech] getLayers] {
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule ne "NULL" && [$layer_rule getWidth] > [$layer getWidth]} {
      lappend trunk_layers [$layer getName]
    }
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock [lindex $trunk_layers 0]-[lindex $trunk_layers end]
  set_wire_rc -clock -layer [lindex $trunk_layers 0]
  # The clock stage estimates once on ideal clocks and reads the constraints again after the tree.
  foreach built {0 1} {
    set ::clock_tree_built $built
    read_constraints $::env(SDC_FUNC)
    free_test_inputs
    set_false_path -from [get_ports {scan_en test_mode}]
    estimate_parasitics -placement
  }
  set parasitics "estimated from placement"
}
puts "database $database, parasitics $parasitics, hold margin $margin ps"

proc picoseconds {seconds} {
  return [expr {$seconds * 1e12}]
}

proc instance_of {pin} {
  if {[$pin is_top_level_port]} {
    return ""
  }
  return [[sta::sta_to_db_pin $pin] getInst]
}

proc key_of {pin} {
  if {[$pin is_top_level_port]} {
    return [get_full_name $pin]
  }
  return [[sta::sta_to_db_pin $pin] getName]
}

# earliest clock arrival
set ::arrivals {}
proc clock_arrival {pin corner} {
  if {[dict exists $::arrivals $pin $corner]} {
    return [dict get $::arrivals $pin $corner]
  }
  set earliest ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise min]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[lindex [split [$path tag]] 1] ne $corner} continue
    if {$earliest eq "" || [$path arrival] < $earliest} {
      set earliest [$path arrival]
    }
  }
  $paths finish
  dict set ::arrivals $pin $corner $earliest
  return $earliest
}

# worst hold path per endpoint
# Skew is the capture clock's early arrival less the launch clock's, at the corner of the path: no derate,
# uncertainty or pessimism removal. Timed skew is what the check holds against the data instead: the late
# capture clock with uncertainty, less pessimism removal and the launch clock's early arrival. A port
# launches at its own arrival, the reference register's clock plus the input delay and the driving cell.
set endpoints {}
foreach end [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1] {
  set path [$end path]
  set start [$path start_path]
  set start_pin [$start pin]
  set end_pin [$path pin]
  set corner [lindex [split [$path tag]] 1]
  set start_inst [instance_of $start_pin]
  set end_inst [instance_of $end_pin]
  set start_kind [expr {$start_inst eq "" ? "port" : [dict get [cell_info [$start_inst getMaster]] kind]}]
  set end_kind [expr {$end_inst eq "" ? "port" : [dict get [cell_info [$end_inst getMaster]] kind]}]
  set port ""
  if {$start_kind eq "port"} {
    set class "port input"
    set launch [$start arrival]
    regsub {\[.*} [get_full_name $start_pin] "" port
  } else {
    set class [expr {$start_kind eq "macro" ? "from macro" : "register to register"}]
    set pins [$path pins]
    set launch [clock_arrival [lindex $pins [expr {[lsearch -exact $pins $start_pin] + 1}]] $corner]
  }
  if {$end_kind eq "port"} {
    set class "port output"
  } elseif {$end_kind eq "macro"} {
    set class "into macro"
  } elseif {$end_kind eq "gate"} {
    set class "clock gate"
  } elseif {$class eq "register to register" && [$end_pin port_name] eq "SI"} {
    set class "scan shift"
  }
  set capture ""
  set target [$end target_clk_path]
  if {$target ne "NULL" && $target ne ""} {
    set capture [clock_arrival [$target pin] $corner]
  }
  set skew [expr {$launch eq "" || $capture eq "" ? "" : [picoseconds [expr {$capture - $launch}]]}]
  set timed [expr {$launch eq "" ? "" : [picoseconds [expr {[$end data_required_time] - [$end margin] - $launch}]]}]
  dict set endpoints [key_of $end_pin] [dict create class $class slack [picoseconds [$end slack]] skew $skew timed $timed \
    corner $corner port $port]
}
puts "hold endpoints [dict size $endpoints]"

proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

proc summary {values} {
  set known [lsearch -all -inline -not -exact $values ""]
  if {![llength $known]} {
    return "-"
  }
  return [format %.1f [median $known]]
}

set classes {"port input" "scan shift" "register to register" "into macro" "from macro" "port output" "clock gate"}

# misses under the margin
set misses {}
dict for {key data} $endpoints {
  if {[dict get $data slack] < $margin} {
    dict lappend misses [dict get $data class] $data
  }
}
puts ""
puts "hold misses under $margin ps by class: endpoints, median and worst slack, median skew and timed skew (ps), fast corner share"
set total 0
foreach class $classes {
  set list [expr {[dict exists $misses $class] ? [dict get $misses $class] : {}}]
  set slacks [lmap data $list {dict get $data slack}]
  set skews [lmap data $list {dict get $data skew}]
  set timed [lmap data $list {dict get $data timed}]
  set fast [llength [lsearch -all [lmap data $list {dict get $data corner}] fast]]
  set worst [expr {[llength $slacks] ? [format %.1f [tcl::mathfunc::min {*}$slacks]] : "-"}]
  puts [format "misses %-20s %6d  slack %7s %7s  skew %7s %7s  fast %3.0f%%" $class [llength $list] [summary $slacks] $worst \
    [summary $skews] [summary $timed] [expr {[llength $list] ? 100.0 * $fast / [llength $list] : 0}]]
  incr total [llength $list]
}
puts "misses total $total"

# misses by input port
set ports {}
foreach data [expr {[dict exists $misses "port input"] ? [dict get $misses "port input"] : {}}] {
  dict lappend ports [dict get $data port] [dict get $data slack]
}
foreach port [lsort [dict keys $ports]] {
  set slacks [dict get $ports $port]
  puts [format "misses from port %-24s %5d  slack %7s %7.1f" $port [llength $slacks] [summary $slacks] [tcl::mathfunc::min {*}$slacks]]
}

# hold buffers
# The resizer names them hold<N>. A buffer whose endpoints fall in more than one class counts as mixed.
proc endpoints_from {net} {
  set found {}
  set seen {}
  set frontier [list $net]
  while {[llength $frontier] && [dict size $seen] < 5000} {
    set next {}
    foreach net $frontier {
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
          dict set found [$bterm getName] 1
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set info [cell_info [[$iterm getInst] getMaster]]
        if {[dict get $info kind] in {repeater logic}} {
          foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        } elseif {[[$iterm getMTerm] getName] in [dict get $info checked]} {
          dict set found [$iterm getName] 1
        }
      }
    }
    set frontier $next
  }
  if {[llength $frontier]} {
    incr ::cut
  }
  return [dict keys $found]
}

set buffers {}
set cell_count 0
foreach inst [$block getInsts] {
  set kind [dict get [cell_info [$inst getMaster]] kind]
  if {$kind ne "physical"} {
    incr cell_count
  }
  if {[regexp {^hold[0-9]+$} [$inst getName]] && $kind eq "repeater"} {
    lappend buffers $inst
  }
}

# buffers by class
set ::cut 0
set buffer_classes {}
set served {}
set unknown 0
foreach inst $buffers {
  set found {}
  foreach key [endpoints_from [[$inst getFirstOutput] getNet]] {
    if {![dict exists $endpoints $key]} {
      incr unknown
      continue
    }
    set class [dict get $endpoints $key class]
    dict set found $class 1
    dict set served $class $key 1
  }
  set class [expr {[dict size $found] == 1 ? [lindex [dict keys $found] 0] : ([dict size $found] ? "mixed" : "none")}]
  dict incr buffer_classes $class
}
puts ""
puts "hold buffers [llength $buffers] of $cell_count cells; endpoint pins without a hold path $unknown; traces cut short $::cut"
puts "hold buffers by class: buffers, endpoints served, median slack now (ps)"
foreach class [concat $classes mixed none] {
  set count [expr {[dict exists $buffer_classes $class] ? [dict get $buffer_classes $class] : 0}]
  set keys [expr {[dict exists $served $class] ? [dict keys [dict get $served $class]] : {}}]
  set slacks [lmap key $keys {dict get $endpoints $key slack}]
  puts [format "buffers %-20s %6d  endpoints %6d  slack %7s" $class $count [llength $keys] [summary $slacks]]
}

# scan neighbours on the tree
# Two leaf nets share a branch when their drivers share an input net.
proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}
proc leaf_of {inst} {
  set net [[$inst findITerm [dict get [cell_info [$inst getMaster]] clock]] getNet]
  return [expr {$net eq "NULL" ? "" : [$net getName]}]
}
proc branch_of {leaf} {
  set driver [[[ord::get_db_block] findNet $leaf] getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  set net [input_of [$driver getInst]]
  return [expr {$net eq "" ? "" : [$net getName]}]
}
set pairs {}
set leaves {}
foreach inst [$block getInsts] {
  set info [cell_info [$inst getMaster]]
  if {[dict get $info kind] ne "register" || "SI" ni [dict get $info checked]} continue
  set scan_input [$inst findITerm SI]
  set net [$scan_input getNet]
  if {$net eq "NULL"} continue
  set driver [$net getFirstOutput]
  while {$driver ne "NULL" && [dict get [cell_info [[$driver getInst] getMaster]] kind] eq "repeater"} {
    set input [input_of [$driver getInst]]
    set driver [expr {$input eq "" ? "NULL" : [$input getFirstOutput]}]
  }
  set capture [leaf_of $inst]
  dict set leaves $capture 1
  if {$driver eq "NULL" || ![dict exists $endpoints [$scan_input getName]]} continue
  if {[dict get [cell_info [[$driver getInst] getMaster]] kind] ne "register"} continue
  set launch [leaf_of [$driver getInst]]
  if {$launch eq $capture} {
    set kind "same leaf"
  } elseif {[branch_of $launch] eq [branch_of $capture]} {
    set kind "same branch"
  } else {
    set kind "other branch"
  }
  dict lappend pairs $kind [dict get $endpoints [$scan_input getName]]
}

# scan pairs by leaf
puts ""
set branches [lsort -unique [lmap leaf [dict keys $leaves] {branch_of $leaf}]]
puts "scan flops on [dict size $leaves] leaf nets under [llength $branches] branch nets"
puts "scan pairs by leaf: pairs, under margin, median slack, median skew and timed skew (ps)"
foreach kind {"same leaf" "same branch" "other branch"} {
  set list [expr {[dict exists $pairs $kind] ? [dict get $pairs $kind] : {}}]
  set under [lmap data $list {expr {[dict get $data slack] < $margin ? $data : [continue]}}]
  puts [format "scan %-12s %6d  under %6d  slack %7s  skew %7s %7s" $kind [llength $list] [llength $under] \
    [summary [lmap data $list {dict get $data slack}]] [summary [lmap data $list {dict get $data skew}]] \
    [summary [lmap data $list {dict get $data timed}]]]
}
