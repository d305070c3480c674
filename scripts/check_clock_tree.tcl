source [file join [file dirname [info script]] load_corner.tcl]

set max_insertion 350.0
set max_skew 80.0
set failed 0

if {!$::clock_tree_built} {
  puts "no clock tree in $::env(ODB)"
  puts FAIL
  exit 1
}

# SINK ARRIVALS
# Register and SRAM clock pins, each at its late arrival of the rising edge. The distance of port
# registers from their clock's mean arrival is judged by the sign-off's clocks check, not here.
set arrival {}
set srams 0
foreach clock {clk ctl_clk} {
  foreach pin [all_registers -clock $clock -clock_pins] {
    set time [get_property $pin arrival_max_rise]
    if {$time eq "" || abs($time) > 1e20} {
      puts "no clock arrival at [get_full_name $pin]"
      set failed 1
      continue
    }
    dict set arrival $clock [get_full_name $pin] $time
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      incr srams [expr {$clock eq "clk"}]
    }
  }
}

# INSERTION DELAY AND SKEW
set times [dict values [dict get $arrival clk]]
set insertion [tcl::mathfunc::max {*}$times]
set skew [expr {$insertion - [tcl::mathfunc::min {*}$times]}]

puts "clock tree at the $corner corner, $::env(ODB)"
puts [format "%-44s %10s %10s" item ps limit]
puts [format "%-44s %10d" "clk sinks ($srams SRAM clock pins)" [llength $times]]
puts [format "%-44s %10.1f %10.1f" "clk insertion delay" $insertion $max_insertion]
puts [format "%-44s %10.1f %10.1f" "clk skew" $skew $max_skew]
if {$insertion > $max_insertion || $skew > $max_skew} {
  set failed 1
}

if {$failed} {
  puts FAIL
  exit 1
}
puts PASS
