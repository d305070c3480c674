# CONSTRAINTS
set scan_en_free 1
set sdc_file constraints/func.sdc
source flow/settings.tcl
source flow/report.tcl
source flow/timing.tcl
source flow/eco_output.tcl
# The ECO runs in rounds, each in a session of its own: the first on the routed database, each later one on
# the previous round's result with its new nets extracted. While a round repairs, the nets that it creates
# have only estimated parasitics; in run r11 a slew buffer's new net came out of routing at 33 fF and cost
# 47.5 ps of setup, which only a later round can see. A round that finds no violation passes its input on
# unchanged.
set eco_in $::env(ECO_IN)
set eco_out $::env(ECO_OUT)
read_db $design_dir/$eco_in.odb
apply_design_settings
set block [ord::get_db_block]

# EXTRACTED TIMING
# The violations are judged on the extracted parasitics of extract.tcl, as at sign-off. The SDC goes first,
# because its port loads count only in a SPEF read after them.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $design_dir/${eco_in}_$corner.spef
}
report_corner_slack $design_dir/reports/${eco_out}_before.rpt

proc design_slack {side} {
  set path [lindex [find_timing_paths -path_delay $side -sort_by_slack] 0]
  return [expr {$path eq "" ? 0.0 : [get_property $path slack]}]
}
set setup_slack [design_slack max]
set hold_slack [design_slack min]
set slew_violations [sta::max_slew_violation_count]
puts [format "Before the ECO: worst setup slack %.1f ps, worst hold slack %.1f ps, %d pins over the slew limit" \
  $setup_slack $hold_slack $slew_violations]

# Each database is logged with its extracted timing, so that the stage can keep the best of its rounds. A
# round's pin swaps can swing the next extraction both ways: in run r25 the fourth round read +2.2 ps and
# the fifth ended at -0.0 ps.
set rounds [open $design_dir/reports/eco_rounds.txt a]
puts $rounds [format "%s %.2f %.2f %d" $eco_in $setup_slack $hold_slack $slew_violations]
close $rounds
if {$eco_out eq "none"} {
  exit
}

# The ECO only acts on what the extracted timing shows, and keeps the 15 ps hold margin of the flow's
# earlier repairs. The sign-off times one corner a session and reads input hold lower than this two-corner
# session does: with 10 ps here, run r17's worst path, from fill_tdata[95], read +10.0 ps in the flow and
# +4.6 ps at sign-off. Setup is judged against its own 5 ps margin too, because a round that passed on any
# positive slack left the next extraction 4.1 ps under zero in run r22 and 1.9 ps in run r23.
set hold_margin 15
set setup_margin 5
if {$setup_slack >= $setup_margin && $hold_slack >= $hold_margin && $slew_violations == 0} {
  puts "No violation, the routed database passes unchanged"
  write_db $design_dir/$eco_out.odb
  exit
}

# REPAIR
# Each instance's master and place are kept, so that the nets of new, resized and moved cells can be
# found and rerouted afterwards
set before {}
# The nets on each pin are kept too, because a pin swap changes them and nothing else: run r13's third
# round swapped the pins of one cell and, judged by master and place alone, rerouted none of its nets.
proc cell_state {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend pins [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return [list [[$inst getMaster] getName] [$inst getLocation] $pins]
}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [cell_state $inst]
}
# Slew and hold are repaired with new buffers, which the incremental route then connects. Setup is repaired
# by sizing, threshold-voltage swaps and pin swaps only, because a routed database has no global routes for
# the resizer to rebuffer from (RSZ-0074 in run r5).
global_route -start_incremental
# The nets that the slew repair creates have no extracted parasitics while the round runs (EST-0027: the
# resizer falls back on wire-load models, which give them almost nothing). In runs r11 and r12 it then
# split a 182 um net to an output register with BUFx2 cells that each drove 80 to 160 um and cost 22 to
# 47.5 ps of setup once extracted, so the slew repair here may use only buffers of four times the unit
# drive and more.
set weak_buffers [get_lib_cells {*/BUFx2_ASAP7* */BUFx3_ASAP7*}]
if {$slew_violations > 0} {
  set_dont_use $weak_buffers
  repair_design -slew_margin 10
  unset_dont_use $weak_buffers
}
if {$setup_slack < $setup_margin} {
  # A 5 ps margin covers the move from a round's estimate of its resized cells to their extraction: in run
  # r13 the three rounds repaired to +0.3, +1.0 and +1.0 ps, and the extraction after each read -1.7, -3.9
  # and -0.0 ps
  repair_timing -setup -setup_margin $setup_margin -skip_buffering -skip_gate_cloning -skip_buffer_removal -verbose
}
# Hold is repaired with buffers, not with the delay cells of the earlier stages: placed between locked
# cells, 252 HB4xp67 left 137 routing violations beside them that the router could not clear (run r22).
# The sign-off counts the input delays from a register near the mean arrival of its one corner, and this
# session from one near the slow corner's mean at both corners: in run r23 the sign-off read the input hold
# from fill_tdata[21] 7.8 ps lower than this session, +7.3 ps. The registers behind the data inputs take
# 5 ps of extra hold uncertainty while the hold repair runs, which brings that reading to about +12 ps.
set input_clock_pins {}
set pending {}
foreach bterm [$block getBTerms] {
  if {[regexp {^(smp_|fill_|axil_|scan_in)} [$bterm getName]] && [$bterm getIoType] eq "INPUT" && [$bterm getNet] ne "NULL"} {
    lappend pending [$bterm getNet]
  }
}
set seen {}
while {[llength $pending]} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  if {[dict exists $seen [$net getId]]} continue
  dict set seen [$net getId] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF)} $master]} {
      dict set input_clock_pins [[$inst findITerm CLK] getName] 1
    } elseif {![[$inst getMaster] isBlock] && ![string match ICG* $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
}
set input_clock_pins [get_pins [lmap name [dict keys $input_clock_pins] {string map {\\ {}} $name}]]
puts "Registers behind the data inputs: [llength $input_clock_pins]"
set_clock_uncertainty -hold 15 $input_clock_pins
repair_timing -hold -hold_margin $hold_margin -verbose
unset_clock_uncertainty -hold $input_clock_pins
puts "After the repair: [sta::max_slew_violation_count] pins over the slew limit"

# Only new and resized cells are legalized, every other cell is locked in place meanwhile
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
legalize
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# REROUTE
# The wires of every net on a changed cell are removed, so that the router draws them afresh
set nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [cell_state $inst]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [llength $changed] new or resized cells, [dict size $nets] nets rerouted"
global_route -end_incremental -congestion_report_file $design_dir/reports/congestion_$eco_out.rpt
# An ECO's detailed route can stop with DRT-1231 (a pin without an access point) on nets that it did not
# touch. Every signal net is then routed again from its global route, in a session of its own
# (eco_reroute.tcl): a second detailed_route in the session of the failed one stalled at 198 violations
# (run r31), and the same reroute in a new session ended with none.
write_db $design_dir/${eco_out}_unrouted.odb
if {[catch {detailed_route -output_drc $design_dir/reports/${eco_out}_drc.rpt -droute_end_iter 64 -verbose 1} message]} {
  if {![string match "*DRT-1231*" $message]} {
    error $message
  }
  puts "ECO detailed route stopped with DRT-1231, routing every signal net again in a new session: $message"
  exec openroad -no_init -exit flow/eco_reroute.tcl >@ stdout 2>@ stderr
  exit
}
write_routed $eco_out
