source [file join [file dirname [info script]] load_corner.tcl]

set max_insertion 350.0
set max_skew 80.0
set max_port_offset 30.0
set failed 0

if {!$::clock_tree_built} {
  puts "no clock tree in $::env(ODB)"
  puts FAIL
  exit 1
}

# SINK ARRIVALS
# Register and SRAM clock pins, each at its late arrival of the rising edge. The mean that port
# registers are held to counts the registers alone.
set arrival {}
set mean {}
set srams 0
foreach clock {clk ctl_clk} {
  set register_times {}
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
    } else {
      lappend register_times $time
    }
  }
  dict set mean $clock [expr {[tcl::mathop::+ {*}$register_times] / [llength $register_times]}]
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

# PORT REGISTERS
# Each register behind an input port or ahead of an output port, against its clock's mean over the registers
set port_groups {
  smp_* input
  fill_* input
  fill_* output
  axil_* input
  axil_* output
  det_* output
}
foreach {pattern direction} $port_groups {
  set ports [get_ports $pattern -filter "direction == $direction"]
  if {$direction eq "input"} {
    set registers [get_fanout -from $ports -endpoints_only -only_cells]
  } else {
    set registers [get_fanin -to $ports -startpoints_only -only_cells]
  }
  set worst ""
  foreach register $registers {
    foreach pin [get_pins -of_objects $register -filter "is_register_clock"] {
      set name [get_full_name $pin]
      foreach clock {clk ctl_clk} {
        if {![dict exists $arrival $clock $name]} continue
        set offset [expr {[dict get $arrival $clock $name] - [dict get $mean $clock]}]
        if {$worst eq "" || abs($offset) > abs($worst)} {
          set worst $offset
          set worst_name $name
        }
      }
    }
  }
  if {$worst eq ""} {
    puts "no register found on the $direction ports $pattern"
    set failed 1
    continue
  }
  puts [format "%-44s %10.1f %10.1f  %s" "port registers, $direction $pattern" $worst $max_port_offset $worst_name]
  if {abs($worst) > $max_port_offset} {
    set failed 1
  }
}

if {$failed} {
  puts FAIL
  exit 1
}
puts PASS
