set design iti_canceller
set design_dir $::env(DESIGN_DIR)
set corner $::env(CORNER)
set handoff $design_dir/handoff
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set_thread_count $::env(THREADS)

# ONE CORNER
# With both corners in one session the fast view takes the slow clock-to-output, so each view is written
# in a session that holds only its own corner's libraries
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
set process [dict get {slow SS fast FF} $corner]
foreach vt {LVT RVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_${date}.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x128.lib
read_db $design_dir/final.odb

# TIMING VIEW
set spef $design_dir/final_$corner.spef
if {![file exists $spef]} {
  error "$spef does not exist"
}
read_sdc $design_dir/handoff_views.sdc
set_propagated_clock [all_clocks]
read_spef $spef
set_clock_latency -source 0 [all_clocks]
set view $handoff/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner $view

# CLOCK-TREE ARCS
# write_timing_model sets the SDC's derates aside while it times the view, so the log gives the pins
# behind each clock's min and max arc without derates too
unset_timing_derate
report_clock_latency -include_internal_latency -digits 1

# SUPPLY PINS
# write_timing_model writes the supply ports as plain inputs. They become pg_pin groups with a voltage map,
# as in the SRAM's view, so that a top reads them as supplies.
set source [open $view]
set text [read $source]
close $source
if {![regexp {\n  nom_voltage +: ([0-9.]+);\n} $text line voltage]} {
  error "$view has no nom_voltage"
}
set voltage_map {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set type [$bterm getSigType]
  if {$type ni {POWER GROUND}} continue
  set name [$bterm getName]
  set pin "    pin(\"$name\") {\n      direction : input;\n      capacitance : 0.0000;\n    }\n"
  if {[string first $pin $text] < 0} {
    error "$view has no plain input pin $name"
  }
  set pg_pin "    pg_pin(\"$name\") {\n      voltage_name : $name;\n      pg_type : primary_[string tolower $type];\n    }\n"
  set text [string map [list $pin $pg_pin] $text]
  append voltage_map "  voltage_map ($name, [expr {$type eq "POWER" ? $voltage : 0}]);\n"
}
set text [string map [list $line "$line$voltage_map"] $text]
set target [open $view w]
puts -nonewline $target $text
close $target
