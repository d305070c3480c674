set netlist build/iti_canceller/handoff/iti_canceller.v
if {[info exists ::env(NETLIST)]} {
  set netlist $::env(NETLIST)
}
set sdc constraints/shift.sdc
if {[info exists ::env(SDC)]} {
  set sdc $::env(SDC)
}
foreach file [list $netlist $sdc] {
  if {![file readable $file]} {
    puts "FAIL input: $file can't be read"
    puts "check_shift_timing: FAIL"
    exit 1
  }
}

# SLOW LIBRARIES
# Every timing group on an output port of the ASAP7 SIMPLE libraries draws warning 1212
suppress_msg 1212
set lib_dir /opt/orfs/flow/platforms/asap7/lib/NLDM
foreach flavor {SL L R} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${flavor}VT_SS_nldm_${date}.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavor}VT_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x128.lib

# DESIGN AND MODE
read_verilog $netlist
link_design iti_canceller
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

set failures 0
proc fail {item text pins} {
  incr ::failures
  set examples [lmap pin [lrange $pins 0 4] {get_full_name $pin}]
  puts "FAIL $item: $text, e.g. [join $examples {, }]"
}

# SCAN FLOPS
# A scan flop is any cell with a scan input, whatever its name
set si_pins [get_pins -quiet */SI]
set flops [llength $si_pins]
puts "shift timing, $netlist with $sdc"
if {!$flops} {
  puts "FAIL scan flops: none found"
  puts "check_shift_timing: FAIL"
  exit 1
}
set d_pins {}
set cells {}
foreach si $si_pins {
  set cell [get_cells -of_objects $si]
  set d [get_pins -quiet -of_objects $cell -filter "lib_pin_name == D"]
  if {[llength $d] != 1} {
    puts "FAIL scan flops: [get_full_name $cell] has no single D pin"
    puts "check_shift_timing: FAIL"
    exit 1
  }
  lappend d_pins $d
  dict incr cells [get_property $cell ref_name]
}
puts "scan flops $flops"
dict for {name count} $cells {
  puts [format "  %-24s %6d" $name $count]
}

# D PINS ON A CONSTANT NET
set tied {}
foreach d $d_pins {
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $d] -filter "direction == output"]
  if {[llength $driver] == 1 && [string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} {
    dict set tied [get_full_name $d] 1
  }
}

# RESET BOUND
# Every scan D pin that the reset ports reach in this mode must end a path of their max-delay bound
set reset_ports [get_ports {rst_n ctl_rst_n}]
set reset_reach {}
foreach pin [get_fanout -from $reset_ports -flat -endpoints_only -trace_arcs enabled] {
  dict set reset_reach [get_full_name $pin] 1
}
set bounded {}
set bounds {}
foreach end [find_timing_paths -from $reset_ports -path_delay max -unconstrained -group_path_count [expr {2 * $flops}] \
    -endpoint_path_count 1] {
  if {[$end is_path_delay]} {
    dict set bounded [get_full_name [$end pin]] 1
    dict set bounds [format %.1f [sta::time_sta_ui [expr {[$end data_required_time] + [$end margin]}]]] 1
  }
}
set reached 0
set unbounded {}
foreach d $d_pins {
  if {![dict exists $reset_reach [get_full_name $d]]} continue
  incr reached
  if {![dict exists $bounded [get_full_name $d]]} {
    lappend unbounded $d
  }
}
set bound_text [expr {[dict size $bounds] ? " at [join [dict keys $bounds] {, }] ps" : ""}]
puts "reset fan-out $reached scan D pins, [expr {$reached - [llength $unbounded]}] bounded$bound_text"
if {!$reached} {
  puts "FAIL reset bound: the reset ports reach no scan D pin"
  incr failures
} elseif {[llength $unbounded]} {
  fail "reset bound" "[llength $unbounded] of $reached scan D pins in the fan-out of the resets end no bounded path" $unbounded
}

# SETUP AND HOLD CHECKS
# One path end per endpoint and path group. A D pin also ends paths of the reset bound, so only check ends count.
proc checked {pins side} {
  set found {}
  foreach end [find_timing_paths -to $pins -path_delay $side -group_path_count [expr {2 * [llength $pins]}] \
      -endpoint_path_count 1] {
    if {[$end is_check]} {
      dict set found [get_full_name [$end pin]] 1
    }
  }
  return $found
}

# A D pin that only the reset ports reach has the reset bound and no clocked check: with test_mode high the
# control reset goes from its pin to the register that keeps its last value (u_core_control.ctl_rst_last)
puts [format "%-10s %8s %8s %8s %8s" check timed constant reset untimed]
foreach {pin_name pins} [list SI $si_pins D $d_pins] {
  foreach {side label} {max setup min hold} {
    set timed [checked $pins $side]
    set untimed {}
    set constant 0
    set reset_only 0
    foreach pin $pins {
      set name [get_full_name $pin]
      if {[dict exists $timed $name]} continue
      if {[dict exists $tied $name]} {
        incr constant
      } elseif {$pin_name eq "D" && [dict exists $bounded $name]} {
        incr reset_only
      } else {
        lappend untimed $pin
      }
    }
    puts [format "%-10s %8d %8d %8d %8d" "$pin_name $label" [dict size $timed] $constant $reset_only [llength $untimed]]
    if {[dict size $timed] + $constant + $reset_only + [llength $untimed] != $flops} {
      puts "FAIL $pin_name $label: [dict size $timed] timed, $constant constant, $reset_only reset only and\
        [llength $untimed] untimed add up to no $flops"
      incr failures
    } elseif {[llength $untimed]} {
      fail "$pin_name $label" "[llength $untimed] of $flops scan flops have no $label check" $untimed
    }
  }
}

if {$failures} {
  puts "check_shift_timing: FAIL"
  exit 1
}
puts "check_shift_timing: PASS, $flops scan flops with setup and hold checks at SI and D ([dict size $tied] D pins constant,\
  $reset_only reached by the resets alone),\
  reset bound on all $reached scan D pins in the fan-out of the resets"
