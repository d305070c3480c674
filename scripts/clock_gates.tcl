# Lists, for each clock gate, its place, the clock slew at its CLK pin, its clock arrival and the arrivals
# of the registers below it, at one corner without derates, beside the registers on no gate. It is a probe
# for the tree step; make check-gate-slew judges the slew.
# Use: ODB=<database> CORNER=<slow|typical|fast> [SPEF=<spef>] openroad -no_init -exit scripts/clock_gates.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set corner $::env(CORNER)
set process [dict get {slow SS typical TT fast FF} $corner]
source $platform/liberty_suppressions.tcl
foreach vt {LVT RVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_${date}.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x128.lib
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
unset_timing_derate
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

proc arrival {pin} {
  set time [get_property $pin arrival_max_rise]
  if {$time eq "" || abs($time) > 1e20} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return $time
}

proc stats {times} {
  if {![llength $times]} {
    return [list 0 - - -]
  }
  set sum 0.0
  foreach time $times {
    set sum [expr {$sum + $time}]
  }
  return [list [llength $times] [format %.1f [tcl::mathfunc::min {*}$times]] \
    [format %.1f [expr {$sum / [llength $times]}]] [format %.1f [tcl::mathfunc::max {*}$times]]]
}

# REGISTERS BY GATE
# A register belongs to the gate whose output its clock traces back to through buffers
proc gate_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 20} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [$inst getName]
    }
    if {![regexp {^(BUF|INV)} $master]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  error "no end to the clock path above [$iterm getName]"
}

set groups {}
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set master [[$iterm getInst] getMaster]
  if {[string match ICG* [$master getName]]} continue
  dict lappend groups [gate_of $iterm] [list [arrival $pin] [$iterm getInst]]
}

puts "clock gates at the $corner corner, $::env(ODB), without derates (ps, um)"
puts [format "%-44s %-5s %7s %7s %6s %5s %7s %4s %7s %7s %7s %6s" gate clock x y slew load arrival regs min mean max spread]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  set pin [get_pins $name/CLK]
  set clock [get_full_name [lindex [get_property $pin clocks] 0]]
  lassign [$inst getLocation] x y
  set net [[$inst findITerm CLK] getNet]
  set registers [expr {[dict exists $groups $name] ? [dict get $groups $name] : {}}]
  set xs {}
  set ys {}
  foreach entry $registers {
    lassign [[lindex $entry 1] getLocation] rx ry
    lappend xs $rx
    lappend ys $ry
  }
  set spread -
  if {[llength $xs]} {
    set spread [format %.0f [expr {double(max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], \
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])) / $dbu}]]
  }
  puts [format "%-44s %-5s %7.1f %7.1f %6.1f %5d %7.1f %4s %7s %7s %7s %6s" $name $clock \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [get_property $pin slew_max] \
    [llength [$net getITerms]] [arrival $pin] {*}[stats [lmap entry $registers {lindex $entry 0}]] $spread]
  puts "    on net [$net getName], driven by [[[$net getFirstOutput] getInst] getName]"
}
puts [format "%-44s %4s %7s %7s %7s" "registers on no gate" {*}[stats [lmap entry [dict get $groups ""] {lindex $entry 0}]]]
