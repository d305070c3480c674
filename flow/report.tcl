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

# Rectangle of a box in um
proc box_um {box dbu} {
  return [format "%.3f %.3f %.3f %.3f" [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# Unit of every standard cell and SRAM, as a dict by instance id, with the counts printed. Flops, clock
# gates and SRAMs keep their RTL instance path in the flat netlist, but synthesis and repair give logic
# and buffers names of their own. Such a cell takes the unit that most of the cells it feeds have, nearest
# first, and a cell that feeds no unit takes its drivers' unit. Buffers that lead to clock pins are the
# clock tree.
proc cell_units {block} {
  # RTL instance paths, first match wins. The datapath's own registers (input register, start copies,
  # symbol delay) go with the taps, the LLR buffer's selects with the reader, and the core control and
  # both reset synchronizers with the register file.
  set rules {
    u_datapath.u_estimate.*  estimate
    u_datapath.u_variance.*  variance
    u_datapath.u_taps.*      taps
    u_datapath.*             taps
    u_llr_path.u_reader.*    reader
    u_llr_path.u_aligner.*   reader
    u_llr_path.u_buffer.*    reader
    u_llr_path.u_queue.*     queue
    u_llr_path.g_mapper*     queue
    u_llr_path.u_fill.*      fill
    u_regfile.*              regfile
    u_core_control.*         regfile
    u_control_reset.*        regfile
    u_core_reset.*           regfile
  }
  set tool_names {^(_[0-9]+_|(input|output|place|rebuffer|split|gain|fanout|wire|hold|clone|max_cap|max_length|load_slew|rdbuf_)[0-9]*)$}

  # NAMES
  set unmatched {}
  foreach inst [$block getInsts] {
    set id [$inst getId]
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[string match TAPCELL* $master_name] || [string match FILLER* $master_name]} continue
    set cell($id) [expr {![$master isBlock]}]
    set buffer($id) [regexp {^(BUF|INV|HB)} $master_name]
    set name [string map {\\ {}} [$inst getName]]
    if {[string match ICG* $master_name] || [regexp {^(clkbuf|clkload|clkbal|clkdly|clkgate|delaybuf)} $name]} {
      set unit($id) clock
      set how($id) name
      continue
    }
    foreach {pattern rule_unit} $rules {
      if {[string match $pattern $name]} {
        set unit($id) $rule_unit
        set how($id) name
        break
      }
    }
    if {[info exists unit($id)]} continue
    if {[regexp $tool_names $name]} {
      set open($id) 1
    } else {
      set unit($id) other
      set how($id) name
      lappend unmatched $name
    }
  }

  # CONNECTIONS
  # Signal pins only, so that no cell is reached through a clock pin. A net that feeds clock pins or the
  # buffers of the clock tree is a clock net.
  # The write data into the SRAMs comes from the fill's skid buffer, so an SRAM's wd_in pins vote for the
  # fill and not for the SRAM's own unit.
  set unit(sram_write) fill
  set cell(sram_write) 0
  set buffer(sram_write) 0
  set clock_drivers {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set drivers {}
    set sinks {}
    set clock_pins 0
    foreach iterm [$net getITerms] {
      set id [[$iterm getInst] getId]
      if {![info exists cell($id)]} continue
      if {!$cell($id) && [string match wd_in* [[$iterm getMTerm] getName]]} {
        lappend sinks sram_write
        continue
      }
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        incr clock_pins
      } elseif {[$iterm isOutputSignal]} {
        lappend drivers $id
      } elseif {[$iterm isInputSignal]} {
        lappend sinks $id
        if {$buffer($id) && [info exists unit($id)] && $unit($id) eq "clock"} {
          incr clock_pins
        }
      }
    }
    foreach id $drivers {
      lappend sinks_of($id) {*}$sinks
      if {$clock_pins} {
        lappend clock_drivers $id
      }
    }
    foreach id $sinks {
      lappend drivers_of($id) {*}$drivers
    }
  }

  # CLOCK TREE
  while {[llength $clock_drivers]} {
    set id [lindex $clock_drivers end]
    set clock_drivers [lrange $clock_drivers 0 end-1]
    if {[info exists open($id)] && $buffer($id) && ![info exists unit($id)]} {
      set unit($id) clock
      set how($id) clock
      if {[info exists drivers_of($id)]} {
        lappend clock_drivers {*}$drivers_of($id)
      }
    }
  }

  # LOADS, THEN DRIVERS
  foreach {direction next_of vote_of} {sinks drivers_of sinks_of drivers sinks_of drivers_of} {
    set frontier [array names unit]
    while {[llength $frontier]} {
      set candidates {}
      foreach id $frontier {
        if {![info exists ${next_of}($id)]} continue
        foreach next [set ${next_of}($id)] {
          if {[info exists open($next)] && ![info exists unit($next)]} {
            dict set candidates $next 1
          }
        }
      }
      set chosen {}
      foreach id [dict keys $candidates] {
        set votes {}
        foreach neighbour [set ${vote_of}($id)] {
          if {[info exists unit($neighbour)] && $unit($neighbour) ni {clock other}} {
            dict incr votes $unit($neighbour)
          }
        }
        if {[dict size $votes]} {
          set ranked [lsort -stride 2 -index 1 -integer -decreasing [lsort -stride 2 $votes]]
          dict set chosen $id [lindex $ranked 0]
        }
      }
      dict for {id chosen_unit} $chosen {
        set unit($id) $chosen_unit
        set how($id) $direction
      }
      set frontier [dict keys $chosen]
    }
  }
  set unreached {}
  foreach id [array names open] {
    if {![info exists unit($id)]} {
      set unit($id) other
      set how($id) none
      lappend unreached $id
    }
  }

  # COUNTS
  set counts {}
  foreach id [array names unit] {
    if {$cell($id)} {
      dict incr counts "$unit($id) $how($id)"
    }
  }
  puts "Cells by unit: by name, on the clock path, by the cells they feed, by their drivers, reaching no unit"
  foreach name {estimate variance taps reader queue fill regfile clock other} {
    set row {}
    foreach kind {name clock sinks drivers none} {
      lappend row [expr {[dict exists $counts "$name $kind"] ? [dict get $counts "$name $kind"] : 0}]
    }
    puts [format "  %-10s %7d %7d %7d %7d %7d %7d" $name [tcl::mathop::+ {*}$row] {*}$row]
  }
  puts "Cells whose name no rule matches: [llength $unmatched] [lrange [lsort $unmatched] 0 9]"
  set names {}
  foreach id [lrange [lsort -integer $unreached] 0 9] {
    lappend names [[odb::dbInst_getInst $block $id] getName]
  }
  puts "Cells that reach no unit: [llength $unreached] $names"
  unset unit(sram_write)
  return [array get unit]
}

# Die, core, cells by unit, SRAMs with their bank, blockages and pins with their port, as rectangles in um
# for flow/image.py
proc write_boxes {stage} {
  global design_dir
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set units [cell_units $block]
  set boxes [open $design_dir/reports/$stage.boxes w]
  foreach {kind box} [list die [$block getDieArea] core [$block getCoreArea]] {
    puts $boxes "$kind [box_um $box $dbu]"
  }
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set master [[$inst getMaster] getName]
    set label ""
    if {[[$inst getMaster] isBlock]} {
      set kind macro
      if {[regexp {g_bank\\?\[([0-9]+)\\?\]} [$inst getName] -> bank]} {
        set label "bank $bank"
      }
    } elseif {[string match TAPCELL* $master]} {
      set kind tap
    } elseif {[string match FILLER* $master]} {
      set kind filler
    } else {
      set kind cell_[dict get $units [$inst getId]]
    }
    puts $boxes [string trimright "$kind [box_um [$inst getBBox] $dbu] $label"]
  }
  foreach blockage [$block getBlockages] {
    puts $boxes "blockage [box_um [$blockage getBBox] $dbu]"
  }
  foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
      set kind [expr {[$bterm getSigType] in {POWER GROUND} ? "supply" : "pin"}]
      puts $boxes "$kind [box_um [$pin getBBox] $dbu] [$bterm getName]"
    }
  }
  close $boxes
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

  write_boxes $stage

  # WORST PATH PER CLOCK
  foreach clock {clk ctl_clk} {
    report_checks -path_delay max -path_group $clock -format full_clock_expanded \
      -fields {slew capacitance fanout} -digits 1 >> $design_dir/reports/$stage.rpt
  }
}
