# Register group of a pin: the instance name without bit indices and the synthesis suffix
proc register_group {pin} {
  set name [get_full_name [get_cells -of_objects [get_pins $pin]]]
  regsub {\$.*$} $name {} name
  regsub -all {\\?\[[0-9]+\\?\]} $name {} name
  return $name
}

# Sinks of a net, counted through buffers and inverters
proc sink_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          incr count [sink_count [$output getNet]]
        }
      }
    } else {
      incr count
    }
  }
  return $count
}

proc report_stage {stage} {
  global design_dir
  set report [open $design_dir/reports/$stage.rpt w]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # SLACK PER CLOCK
  puts $report "SLACK (ps, slow corner setup, fast corner hold)"
  puts $report [format "%-10s %10s %12s %10s %10s" clock setup_wns setup_tns violators hold_wns]
  foreach clock {clk ctl_clk} {
    set worst [find_timing_paths -path_delay max -path_group $clock -group_path_count 1]
    set setup_wns [expr {[llength $worst] ? [format %.1f [get_property [lindex $worst 0] slack]] : "none"}]
    set tns 0.0
    set violators 0
    foreach path [find_timing_paths -path_delay max -path_group $clock -group_path_count 1000000 \
                    -endpoint_path_count 1 -slack_max 0] {
      set tns [expr {$tns + [get_property $path slack]}]
      incr violators
    }
    set worst [find_timing_paths -path_delay min -path_group $clock -group_path_count 1]
    set hold_wns [expr {[llength $worst] ? [format %.1f [get_property [lindex $worst 0] slack]] : "none"}]
    puts $report [format "%-10s %10s %12.1f %10d %10s" $clock $setup_wns $tns $violators $hold_wns]
  }

  # WORST REGISTER GROUPS
  puts $report "\nWORST PATHS BY REGISTER GROUP (start group -> end group, worst setup slack in ps, endpoints)"
  set groups {}
  foreach path [find_timing_paths -path_delay max -group_path_count 3000 -endpoint_path_count 1 -sort_by_slack] {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set from [expr {[get_property $start is_port] ? "port [get_full_name $start]" : [register_group $start]}]
    set to [expr {[get_property $end is_port] ? "port [get_full_name $end]" : [register_group $end]}]
    regsub -all {\[[0-9]+\]} $from {} from
    regsub -all {\[[0-9]+\]} $to {} to
    set key "$from -> $to"
    set slack [get_property $path slack]
    if {![dict exists $groups $key]} {
      dict set groups $key [list $slack 0]
    }
    lassign [dict get $groups $key] worst count
    dict set groups $key [list [expr {min($worst, $slack)}] [incr count]]
  }
  set rows {}
  dict for {key value} $groups {
    lappend rows [list $key {*}$value]
  }
  foreach row [lrange [lsort -real -index 1 $rows] 0 29] {
    puts $report [format "%9.1f %6d  %s" [lindex $row 1] [lindex $row 2] [lindex $row 0]]
  }

  # UTILIZATION AND CELLS
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set counts [dict create macro 0 tap 0 scan_flop 0 flop 0 clock_gate 0 buffer 0 logic 0 LVT 0 RVT 0 SLVT 0]
  set areas [dict create macro 0.0 tap 0.0 cell 0.0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set kind macro
      dict set areas macro [expr {[dict get $areas macro] + $area}]
    } elseif {[string match TAPCELL* $name]} {
      set kind tap
      dict set areas tap [expr {[dict get $areas tap] + $area}]
    } elseif {[string match FILLER* $name]} {
      continue
    } else {
      dict set areas cell [expr {[dict get $areas cell] + $area}]
      switch -glob $name {
        SDF* { set kind scan_flop }
        DFF* { set kind flop }
        ICG* { set kind clock_gate }
        BUF* - INV* - HB* { set kind buffer }
        default { set kind logic }
      }
      switch -glob $name {
        *_ASAP7_75t_L { dict incr counts LVT }
        *_ASAP7_75t_R { dict incr counts RVT }
        *_ASAP7_75t_SL { dict incr counts SLVT }
      }
    }
    dict incr counts $kind
  }
  set cells [expr {[dict get $counts LVT] + [dict get $counts RVT] + [dict get $counts SLVT]}]
  puts $report "\nUTILIZATION"
  puts $report [format "core %.1f um2, cells %.1f um2, taps %.1f um2, macros %.1f um2, utilization %.1f%%" \
    $core_area [dict get $areas cell] [dict get $areas tap] [dict get $areas macro] \
    [expr {100 * ([dict get $areas cell] + [dict get $areas tap] + [dict get $areas macro]) / $core_area}]]
  puts $report "\nCELLS"
  puts $report [format "standard cells %d (logic %d, buffers and inverters %d, flops %d, scan flops %d, clock gates %d), taps %d, macros %d" \
    $cells [dict get $counts logic] [dict get $counts buffer] [dict get $counts flop] [dict get $counts scan_flop] \
    [dict get $counts clock_gate] [dict get $counts tap] [dict get $counts macro]]
  puts $report [format "threshold voltage: LVT %.1f%%, RVT %.1f%%, SLVT %.1f%%" \
    [expr {100.0 * [dict get $counts LVT] / $cells}] [expr {100.0 * [dict get $counts RVT] / $cells}] \
    [expr {100.0 * [dict get $counts SLVT] / $cells}]]

  # REGISTER FANOUT
  # Sinks through buffers and inverters of the registers that synthesis kept apart, and of every other
  # register with more than 16
  set kept {}
  if {[file exists $design_dir/reports/kept_registers.txt]} {
    set file [open $design_dir/reports/kept_registers.txt]
    foreach line [split [read $file] "\n"] {
      if {[regexp {^[^/]+/(\S+)$} $line -> name]} {
        dict set kept $name 1
      }
    }
    close $file
  }
  puts $report "\nREGISTER FANOUT (sinks through buffers and inverters, kept copies marked with *)"
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match DFF* $master] && ![string match SDF* $master]} continue
    set output [$inst findITerm QN]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set sinks [sink_count [$output getNet]]
    set name [string map {\\ {}} [$inst getName]]
    if {$sinks > 16 || [dict exists $kept $name]} {
      puts $report [format "%5d %1s %s" $sinks [expr {[dict exists $kept $name] ? "*" : ""}] $name]
    }
  }

  close $report

  # PICTURE OUTLINES
  # Die, core, cells, SRAMs, blockages and pins as rectangles in um, drawn by flow/image.py
  set boxes [open $design_dir/reports/$stage.boxes w]
  foreach {kind box} [list die [$block getDieArea] core [$block getCoreArea]] {
    puts $boxes "$kind [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
  }
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set master [$inst getMaster]
    set kind [expr {[$master isBlock] ? "macro" : ([string match TAPCELL* [$master getName]] ? "tap" : "cell")}]
    set box [$inst getBBox]
    puts $boxes "$kind [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    puts $boxes "blockage [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
  }
  foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
      set box [$pin getBBox]
      set kind [expr {[$bterm getSigType] in {POWER GROUND} ? "supply" : "pin"}]
      puts $boxes "$kind [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
    }
  }
  close $boxes

  # WORST PATH PER CLOCK
  foreach clock {clk ctl_clk} {
    report_checks -path_delay max -path_group $clock -format full_clock_expanded \
      -fields {slew capacitance fanout} -digits 1 >> $design_dir/reports/$stage.rpt
  }
}
