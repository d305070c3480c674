source [file join [file dirname [info script]] load_corner.tcl]

set distance 80.0
set buffer_cell HB1xp67_ASAP7_75t_R

# A copy of a routed database would be timed with an extraction that knows nothing of the moved gate, so
# the fault takes a placed one
if {$routed} {
  error "$::env(ODB) is routed, and the fault needs a placed database"
}

# HEALTHIEST CLK GATE
proc gate_slew {pin} {
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

set gate ""
foreach cell [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"] {
  set pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
  if {[lmap clock [get_property $pin clocks] {get_full_name $clock}] ne "clk"} continue
  set slew [gate_slew $pin]
  if {$slew > 0 && ($gate eq "" || $slew < $before)} {
    set gate $pin
    set before $slew
  }
}
if {$gate eq ""} {
  error "no clock gate with a slew on clk in $::env(ODB)"
}
set iterm [sta::sta_to_db_pin $gate]
set inst [$iterm getInst]
set output [[$iterm getNet] getFirstOutput]
if {$output eq "NULL"} {
  error "[get_full_name $gate] has no driving cell"
}
set driver [$output getInst]

# BAD INPUT
# An HB1xp67 beside the old driver takes the gate's clock pin alone, and the gate moves away from it toward
# the middle of the core. A BUFx2 over the same 80 um stayed within the limit (59.1 ps at the typical corner
# on the CTS database of run r16), so the weakest buffer is used.
set dbu [$block getDbUnitsPerMicron]
lassign [$driver getLocation] x y
insert_buffer -buffer_cell $buffer_cell -load_pins [list [get_full_name $gate]] \
  -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name gate_slew_fault

set core [$block getCoreArea]
lassign [$inst getLocation] x y
set step [expr {round($distance * $dbu)}]
if {$x > ([$core xMin] + [$core xMax]) / 2} {
  set step [expr {-$step}]
}
$inst setLocation [expr {$x + $step}] $y
estimate_parasitics -placement

set name [get_full_name $gate]
puts [format "%s moved %.0f um onto its own %s, slew %.1f ps before and %.1f ps after at the %s corner" \
  $name $distance $buffer_cell $before [gate_slew [get_pins $name]] $corner]

file mkdir [file dirname $::env(FAULT_ODB)]
write_db $::env(FAULT_ODB)
set file [open [file join [file dirname $::env(FAULT_ODB)] gate.txt] w]
puts $file $name
close $file
