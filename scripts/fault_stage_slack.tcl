source [file join [file dirname [info script]] load_corner.tcl]

set chain_length 8

# WORST U2 ENDPOINT
set worst ""
foreach pin [all_registers -data_pins] {
  if {[get_property $pin lib_pin_name] ne "D" || ![regexp {^u_datapath\.(\S+\.)?u2_} [get_full_name $pin]]} continue
  set slack [get_property $pin slack_max]
  if {$slack eq "" || abs($slack) > 1e20} continue
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
    set endpoint $pin
  }
}
if {$worst eq ""} {
  error "no timed U2 endpoint in $::env(ODB)"
}

# BAD INPUT
# A chain of buffers at the register ahead of its D pin takes the U2 stage beyond the spread limit
# The buffer name is given because insert_buffer without one crashes in this OpenROAD build.
set dbu [$block getDbUnitsPerMicron]
lassign [[sta::sta_to_db_inst [$endpoint instance]] getLocation] x y
set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
for {set count 0} {$count < $chain_length} {incr count} {
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $endpoint -location $location -buffer_name slack_fault
}
puts [format "%d buffers ahead of %s, %.1f ps of slack before" $chain_length [get_full_name $endpoint] $worst]

file mkdir [file dirname $::env(FAULT_ODB)]
write_db $::env(FAULT_ODB)
set file [open [file dirname $::env(FAULT_ODB)]/endpoint.txt w]
puts $file [get_full_name $endpoint]
close $file
