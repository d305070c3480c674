source [file join [file dirname [info script]] load_corner.tcl]

set chain_length 10

# LATEST CLK LEAF
# The leaf net of the register clock pin with the latest arrival
set latest ""
foreach pin [all_registers -clock clk -clock_pins] {
  if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
  set time [get_property $pin arrival_max_rise]
  if {$time eq "" || abs($time) > 1e20} continue
  if {$latest eq "" || $time > $latest} {
    set latest $time
    set sink $pin
  }
}
if {$latest eq ""} {
  error "no clk register clock pin with an arrival in $::env(ODB)"
}
set leaf [get_nets -of_objects $sink]
set loads [get_pins -of_objects $leaf -filter "direction == input"]

# BAD INPUT
# A chain of buffers at the latest sink is put ahead of every load of its leaf, which delays them
# all by the chain and opens the skew beyond its limit
# The buffer name is given because insert_buffer without one crashes in this OpenROAD build.
set dbu [$block getDbUnitsPerMicron]
lassign [[sta::sta_to_db_inst [$sink instance]] getLocation] x y
set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
for {set count 0} {$count < $chain_length} {incr count} {
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $loads -location $location -buffer_name skew_fault
}
puts [format "%d buffers ahead of %d loads of %s, latest arrival %.1f ps before" \
  $chain_length [llength $loads] [get_full_name $leaf] $latest]

file mkdir [file dirname $::env(FAULT_ODB)]
write_db $::env(FAULT_ODB)
