set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set corner $::env(CORNER)

set max_slew 60.0
set judged_corner typical
set clocks {clk ctl_clk}

# DATABASE
read_db $::env(ODB)
set block [ord::get_db_block]

# LIBERTY OF ONE CORNER
# The typical corner reads the TT libraries, which the flow itself never loads
source $platform/liberty_suppressions.tcl
set process [dict get {slow SS typical TT fast FF} $corner]
set flavors {}
foreach inst [$block getInsts] {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> tag]} {
    dict set flavors $tag 1
  }
}
foreach tag [dict keys $flavors] {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${tag}VT_${process}_nldm_${date}.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${tag}VT_${process}_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x128.lib

# The limit and the report are in ps, so a library in other units stops the check
if {abs([sta::unit_scale time] / 1e-12 - 1.0) > 1e-3} {
  puts "FAIL time unit of the libraries is [sta::unit_scale time] s, not 1 ps"
  puts "$corner corner: FAIL"
  exit 1
}

# CONSTRAINTS
set ::clock_tree_built 0
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  if {[regexp {^(BUF|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
    set ::clock_tree_built 1
  }
}
if {!$::clock_tree_built} {
  puts "FAIL no clock tree in $::env(ODB)"
  puts "$corner corner: FAIL"
  exit 1
}
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# PARASITICS
# A routed database needs its extraction, and the typical corner reads the slow one, because the
# extraction has one process corner and both files hold it. A placed database is estimated as in the flow.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  set spef_corner [expr {$corner eq "typical" ? "slow" : $corner}]
  set parasitics [file rootname $::env(ODB)]_$spef_corner.spef
  read_spef $parasitics
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# CLOCK-GATE CLOCK PINS
set rows {}
set problems {}
foreach cell [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"] {
  set pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
  set name [get_full_name $pin]
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net eq "NULL"} {
    lappend problems "$name is not connected"
    continue
  }

  set driver ""
  set output [$net getFirstOutput]
  if {$output ne "NULL"} {
    set driver "[string map {\\ ""} [[$output getInst] getName]] [[[$output getInst] getMaster] getName]"
  }
  set fanout 0
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set driver "[$bterm getName] port"
    } else {
      incr fanout
    }
  }
  foreach load [$net getITerms] {
    if {![$load isOutputSignal]} {
      incr fanout
    }
  }

  set clock [join [lsort [lmap item [get_property $pin clocks] {get_full_name $item}]] ,]
  set rise [get_property $pin slew_max_rise]
  set fall [get_property $pin slew_max_fall]
  if {[string is double -strict $rise] && [string is double -strict $fall]} {
    set slew [expr {max($rise, $fall)}]
  } else {
    set slew "'$rise' '$fall'"
  }
  lappend rows [list $clock $name $slew $fanout $driver]
}

# REPORT
puts "clock-gate clock pins at the $corner corner ($process), $::env(ODB), parasitics $parasitics"
set limit [expr {$corner eq $judged_corner ? [format %.1f $max_slew] : "-"}]
puts [format "%-8s %-8s %8s %6s %6s  %-56s %s" corner clock slew limit fanout "clock pin" driver]
foreach row [lsort -dictionary -index 1 $rows] {
  lassign $row clock name slew fanout driver
  if {[string is double -strict $slew]} {
    set slew [format %.1f $slew]
  } else {
    set slew -
  }
  puts [format "%-8s %-8s %8s %6s %6d  %-56s %s" $corner [expr {$clock eq "" ? "-" : $clock}] $slew $limit \
    $fanout $name $driver]
}

set slews {}
foreach row $rows {
  lassign $row clock name slew fanout driver
  if {$clock ni $clocks} {
    lappend problems "$name is reached by [expr {$clock eq "" ? "no clock" : "clocks $clock"}]"
  }
  if {$driver eq ""} {
    lappend problems "$name has no driver"
  }
  if {![string is double -strict $slew]} {
    lappend problems "$name has slews $slew, which are not numbers"
  } elseif {$slew <= 0.0 || $slew > 1e20} {
    lappend problems "$name has no slew"
  } else {
    dict lappend slews $clock $slew
    if {$corner eq $judged_corner && $slew > $max_slew} {
      lappend problems [format "%s: %.1f ps, over the %.1f ps limit at the %s corner" $name $slew $max_slew $corner]
    }
  }
}

foreach clock $clocks {
  if {![dict exists $slews $clock]} {
    lappend problems "no clock gate with a slew on $clock"
    continue
  }
  set values [dict get $slews $clock]
  puts [format "%s: %d clock gates, slew %.1f to %.1f ps" $clock [llength $values] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
foreach problem $problems {
  puts "FAIL $problem"
}

if {$corner eq $judged_corner} {
  puts [format "limit %.1f ps at the %s corner" $max_slew $corner]
  set verdict [expr {[llength $problems] ? "FAIL" : "PASS"}]
} else {
  puts "not judged at the $corner corner"
  set verdict [expr {[llength $problems] ? "FAIL" : "LISTED"}]
}
puts "$corner corner: $verdict"
if {$verdict eq "FAIL"} {
  exit 1
}
