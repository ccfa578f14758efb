# Liberty view at one corner, with the grade's derates in its delays
source flow/common.tcl

set corner $::env(HANDOFF_CORNER)
set derated $::env(DERATED)

read_db $work/11_final.odb
foreach name $::env(HANDOFF_LIBS) {
  read_liberty -max $derated/$corner/late/$name
}
foreach name $::env(HANDOFF_LIBS) {
  read_liberty -min $derated/$corner/early/$name
}
set ::clock_tree_built 1
read_constraints $work/view_func.sdc
read_spef -max $derated/wcc_late.spef
read_spef -min $derated/wcc_early.spef

# The libraries and the parasitics carry the derates now, so those of the SDC must not count twice.
unset_timing_derate
report_clock_latency -clock [all_clocks]
write_timing_model -library_name wcc_$corner -cell_name wcc $::env(HANDOFF)/wcc_$corner.lib

# supply pins
# write_timing_model writes the supply ports as plain inputs. They become pg_pins at the corner's voltage, so
# that the level above sees supplies here as it does in the LEF.
set lib $::env(HANDOFF)/wcc_$corner.lib
set handle [open $lib]
set text [read $handle]
close $handle
if {![regexp {nom_voltage\s*:\s*([\d.]+)} $text -> voltage]} {
  error "$lib has no nominal voltage"
}
set maps {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set type [$bterm getSigType]
  if {$type ni {POWER GROUND}} continue
  set name [$bterm getName]
  lappend maps "  voltage_map ($name, [expr {$type eq "POWER" ? $voltage : 0.0}]);"
  set group "pg_pin(\"$name\") {\n      pg_type : primary_[string tolower $type];\n      voltage_name : $name;\n    }"
  if {![regsub "pin\\(\"$name\"\\) \\{\[^\}\]*\\}" $text $group text]} {
    error "$lib has no pin $name"
  }
}
regsub {\n(\s*nom_voltage[^\n]*)} $text "\n\\1\n[join $maps \n]" text
set handle [open $lib w]
puts -nonewline $handle $text
close $handle
