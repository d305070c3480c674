# CONSTRAINTS
set scan_en_free 1
set sdc_file constraints/func.sdc
source flow/settings.tcl
source flow/timing.tcl
read_db $design_dir/eco.odb
apply_design_settings
set block [ord::get_db_block]

# EXTRACTED TIMING
# A cell of another threshold voltage has the same footprint and pins, so every swap here leaves the
# placement and the wires as they are, and the ECO's extraction holds for the whole stage
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $design_dir/eco_$corner.spef
}
report_corner_slack $design_dir/reports/vt_before.rpt

proc design_slack {side} {
  set path [lindex [find_timing_paths -path_delay $side -sort_by_slack] 0]
  return [expr {$path eq "" ? 0.0 : [get_property $path slack]}]
}

# CANDIDATES
# Clock gates and the clock tree keep their flavor, so that the tree stays as the clock stages built it. A
# register may change flavor: its clock pin differs by 3% between LVT and RVT (0.46 and 0.45 fF), well under
# a picosecond on a leaf. A register's data pins are returned apart, because its setup and hold times change
# with the flavor.
set faster {R L L SL}
proc swappable {inst} {
  set master [[$inst getMaster] getName]
  if {[$inst isDoNotTouch] || ![regexp {^(.*)_ASAP7_75t_(SL|L|R)$} $master -> base flavor]} {
    return ""
  }
  if {[regexp {^(ICG|TAPCELL|FILLER|DECAP)} $master]} {
    return ""
  }
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
      return ""
    }
    lappend outputs "[$inst getName]/[[$iterm getMTerm] getName]"
  }
  if {![llength $outputs]} {
    return ""
  }
  set data {}
  if {[regexp {^(SDF|DFF)} $master]} {
    foreach pin {D SI} {
      if {[$inst findITerm $pin] ne "NULL"} {
        lappend data "[$inst getName]/$pin"
      }
    }
  }
  return [list $base $flavor $outputs $data]
}

# Worst setup and hold slack through a cell's outputs, and the worst slew on its output nets. A register's
# setup slack counts its D pin too, and its hold slack D and SI only, where its hold time acts. With scan_en
# free the flow times shift paths at the functional clock, so SI's setup slack is left out.
proc cell_timing {outputs data} {
  set setup 1e30
  set hold 1e30
  set slew 0
  foreach name $outputs {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      error "no pin $name"
    }
    set setup [expr {min($setup, [get_property $pin slack_max])}]
    if {![llength $data]} {
      set hold [expr {min($hold, [get_property $pin slack_min])}]
    }
    foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]] {
      set slew [expr {max($slew, [get_property $load slew_max])}]
    }
  }
  foreach name $data {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      error "no pin $name"
    }
    if {[get_property $pin lib_pin_name] eq "D"} {
      set setup [expr {min($setup, [get_property $pin slack_max])}]
    }
    set hold [expr {min($hold, [get_property $pin slack_min])}]
  }
  return [list $setup $hold $slew]
}

# The cells that drive a cell's data inputs see its input capacitance change with the flavor. A lighter load
# speeds the driver up, which costs hold on the driver's other loads: in run r32 an AND4 moved to RVT took
# 0.14 ps of hold from a scan stitch that its driving register also fed, and the closing test refused the stage.
proc driver_pins {inst_name} {
  set drivers {}
  foreach pin [get_pins -of_objects [get_cells $inst_name] -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] eq "CLK"} continue
    foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
      lappend drivers $driver
    }
  }
  return $drivers
}
proc worst_slack {pins property} {
  set worst 1e30
  foreach pin $pins {
    set worst [expr {min($worst, [get_property $pin $property])}]
  }
  return $worst
}

# A slower cell must keep its nets 10% under the libraries' 320 ps slew limit, the repair's own margin
set slew_ceiling 288

set setup_before [design_slack max]
set hold_before [design_slack min]
puts [format "Before the swaps: worst setup slack %.1f ps, worst hold slack %.1f ps" $setup_before $hold_before]

# SETUP
# Cells on the paths under the setup target move to a faster flavor, one step at a time. A swap stays only
# if it raises the setup slack through the cell, keeps the hold slack through it over the flow's 15 ps
# margin, and leaves the cells that drive it no worse than the target in setup and than the margin in hold. The sign-off read the same worst
# setup slack as the ECO's extraction in run r27 (+2.2 ps), so 8 ps here leaves about 4 ps for the filler
# and the final extraction.
set setup_target 8
set hold_margin 15
set sped_up 0
for {set round 1} {$round <= 20} {incr round} {
  set cells {}
  foreach path [find_timing_paths -path_delay max -slack_max $setup_target -group_path_count 400 \
      -endpoint_path_count 1 -sort_by_slack] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output"} {
        dict set cells [get_full_name [get_cells -of_objects $pin]] 1
      }
    }
  }
  if {![dict size $cells]} break
  set kept 0
  foreach name [dict keys $cells] {
    set inst [$block findInst [string map {\\ {}} $name]]
    if {$inst eq "NULL"} continue
    set candidate [swappable $inst]
    if {$candidate eq ""} continue
    lassign $candidate base flavor outputs data
    if {$flavor eq "SL" || [llength $data]} continue
    set drivers [driver_pins $name]
    set drivers_before [worst_slack $drivers slack_max]
    set drivers_hold [worst_slack $drivers slack_min]
    lassign [cell_timing $outputs {}] setup hold
    set old [[$inst getMaster] getName]
    replace_cell [get_cells $name] ${base}_ASAP7_75t_[dict get $faster $flavor]
    lassign [cell_timing $outputs {}] setup_after hold_after
    set drivers_after [worst_slack $drivers slack_max]
    if {$setup_after > $setup + 0.1 && $hold_after >= $hold_margin \
        && $drivers_after >= min($drivers_before, $setup_target) \
        && [worst_slack $drivers slack_min] >= min($drivers_hold, $hold_margin)} {
      incr kept
    } else {
      replace_cell [get_cells $name] $old
    }
  }
  set worst [design_slack max]
  puts [format "Setup round %d: %d cells on the paths under %d ps, %d swapped to a faster flavor, worst setup %.1f ps" \
    $round [dict size $cells] $setup_target $kept $worst]
  incr sped_up $kept
  if {!$kept} break
}

# RECOVERY
# Every other cell and register whose paths keep at least 40 ps of setup slack moves to a slower flavor, so
# that the fast stages come nearer the others (stage balance) and the cells switch and leak less. The cells
# are taken from the most slack down, so that the slack is spent where there is most of it. A swap stays
# only if the setup slack through the cell and through the cells that drive it stays over the floor, and the
# hold slack through its drivers and a register's own hold slack stay over the hold margin or where they were. In run r28 no combinational cell of the
# second estimate stage could move, because synthesis had mapped them all to RVT, while an RVT register
# launches 28 ps later and needs 12 ps more setup time than an LVT one at the slow corner.
set recovery_floor 40
set candidates {}
foreach inst [$block getInsts] {
  set candidate [swappable $inst]
  if {$candidate eq ""} continue
  lassign $candidate base flavor outputs data
  if {$flavor eq "R"} continue
  set name [$inst getName]
  lassign [cell_timing $outputs $data] setup hold slew
  if {$setup >= $recovery_floor} {
    lappend candidates [list $name $base $flavor $outputs $data $setup $hold]
  }
}
set candidates [lsort -real -decreasing -index 5 $candidates]
set recovered {SL 0 L 0 register 0}
foreach candidate $candidates {
  lassign $candidate name base flavor outputs data setup hold
  set drivers [driver_pins $name]
  set drivers_before [worst_slack $drivers slack_max]
  set drivers_hold [worst_slack $drivers slack_min]
  # From SLVT the RVT cell is tried first, then the LVT one
  foreach target [expr {$flavor eq "SL" ? {R L} : {R}}] {
    replace_cell [get_cells $name] ${base}_ASAP7_75t_$target
    lassign [cell_timing $outputs $data] setup_after hold_after slew_after
    if {$setup_after >= $recovery_floor && $slew_after <= $slew_ceiling \
        && (![llength $data] || $hold_after >= min($hold, $hold_margin)) \
        && [worst_slack $drivers slack_max] >= min($drivers_before, $recovery_floor) \
        && [worst_slack $drivers slack_min] >= min($drivers_hold, $hold_margin)} {
      dict incr recovered [expr {[llength $data] ? "register" : $flavor}]
      break
    }
    replace_cell [get_cells $name] ${base}_ASAP7_75t_$flavor
  }
}
puts "Recovery: [llength $candidates] cells with $recovery_floor ps or more moved to a slower flavor:\
  [dict get $recovered SL] from SLVT, [dict get $recovered L] from LVT, [dict get $recovered register] registers"

# FAULT
# The closing test below must reject a bad result: make check-vt-stage-fault runs this stage on a copy of the
# ECO's result with VT_FAULT naming a script that spoils the swaps at this point
if {[info exists ::env(VT_FAULT)]} {
  source $::env(VT_FAULT)
}

# RESULT
set setup_after [design_slack max]
set hold_after [design_slack min]
set slew_violations [sta::max_slew_violation_count]
set capacitance_violations [sta::max_capacitance_violation_count]
report_corner_slack $design_dir/reports/vt_after.rpt
set summary [open $design_dir/reports/vt.txt w]
puts $summary [format "%-34s %10s %10s" "" before after]
puts $summary [format "%-34s %10.1f %10.1f" "worst setup slack, ps" $setup_before $setup_after]
puts $summary [format "%-34s %10.1f %10.1f" "worst hold slack, ps" $hold_before $hold_after]
puts $summary "cells swapped to a faster flavor: $sped_up"
puts $summary "cells swapped to a slower flavor: [dict get $recovered SL] from SLVT, [dict get $recovered L] from LVT,\
  [dict get $recovered register] registers"
puts $summary "pins over the slew limit: $slew_violations, over the capacitance limit: $capacitance_violations"
close $summary
puts [exec cat $design_dir/reports/vt.txt]
# OUTPUT
write_db $design_dir/vt.odb
if {$slew_violations || $capacitance_violations || $setup_after < min($setup_before, $setup_target) \
    || $hold_after < min($hold_before, $hold_margin)} {
  file rename -force $design_dir/vt.odb $design_dir/vt_violations.odb
  error "the threshold-voltage swaps broke a limit, see $design_dir/reports/vt.txt"
}
