source flow/report.tcl

# REGISTER GROUPS
# Name pattern and number of flops of each group. The queue's count follows TAPS, so it is only required
# to be found.
set groups {
  low_part     {^u_llr_path\.u_buffer\.g_word_group\[[0-9]+\]\.low_part\[}                 128
  high_part    {^u_llr_path\.u_buffer\.g_word_group\[[0-9]+\]\.high_part\[}                128
  select_copy  {^u_llr_path\.u_buffer\.g_pair\[[0-9]+\]\.g_group\[[0-9]+\]\.select_copy}  16
  word_select  {^u_llr_path\.u_buffer\.g_word_group\[[0-9]+\]\.(low|high)_pair\[}          16
  aligner_llr  {^u_llr_path\.u_aligner\.llr\[}                                             64
  queue        {^u_llr_path\.u_queue\.}                                                    -
}
set read_data {^u_llr_path\.u_buffer\.g_word_group\[[0-9]+\]\.(low|high)_part\[}
set read_registers {^u_llr_path\.(u_buffer\.g_word_group\[[0-9]+\]\.(low|high)_part|u_aligner\.llr)\[}

set lines {}
set failures {}

proc emit {text} {
  lappend ::lines $text
}

proc fail {item text} {
  lappend ::failures $item
  emit "FAIL $item: $text"
}

proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc centre {inst dbu} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc pin_position {iterm dbu} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    return [centre [$iterm getInst] $dbu]
  }
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Masters with a clock pin end the trace: flops, clock gates and the SRAMs
proc clocked {master} {
  global clocked_masters
  set name [$master getName]
  if {![info exists clocked_masters($name)]} {
    set clocked_masters($name) [$master isBlock]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "CLOCK"} {
        set clocked_masters($name) 1
      }
    }
  }
  return $clocked_masters($name)
}

# Read-data register pins reached from a net through combinational cells, as a dict of name and position
proc reached_registers {net dbu} {
  global read_data
  set reached {}
  set seen [dict create [$net getId] 1]
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[clocked [$inst getMaster]]} {
        set name [plain_name $inst]
        if {[regexp $read_data $name]} {
          dict set reached $name [pin_position $iterm $dbu]
        }
        continue
      }
      foreach output [$inst getITerms] {
        set next [$output getNet]
        if {![$output isOutputSignal] || $next eq "NULL" || [dict exists $seen [$next getId]]} continue
        dict set seen [$next getId] 1
        lappend pending $next
      }
    }
  }
  return $reached
}

proc measure {odb} {
  global groups read_registers

  emit "read path, $odb"
  read_db $odb
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # SRAMS
  set banks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {g_bank\[([0-9]+)\]} [plain_name $inst] -> bank]} {
      dict set banks $bank $inst
    }
  }
  if {[lsort -integer [dict keys $banks]] ne {0 1 2 3 4 5 6 7}} {
    fail banks "SRAMs of banks [lsort -integer [dict keys $banks]] found, not 0 to 7"
    return
  }
  set east_edge -1
  dict for {bank inst} $banks {
    set edge [expr {[[$inst getBBox] xMax] / double($dbu)}]
    if {$edge > $east_edge} {
      set east_edge $edge
      set east_bank $bank
    }
  }

  # READ-PATH CELLS
  # The data cone of the rd_out pins up to the queue's registers, and the select registers. The SRAM read
  # buffers stand in the channels by design and are left out. The reader's address and commit logic is not
  # on the data path, so it is only counted.
  set path_ids {}
  set pending {}
  dict for {bank sram} $banks {
    foreach iterm [$sram getITerms] {
      if {[string match rd_out* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        lappend pending [$iterm getNet]
      }
    }
  }
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {SI SE}} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || [dict exists $path_ids [$inst getId]]} continue
      set name [plain_name $inst]
      if {![string match rdbuf_* $name]} {
        dict set path_ids [$inst getId] 1
      }
      if {[clocked [$inst getMaster]] && ![regexp $read_registers $name]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[regexp {^u_llr_path\.u_buffer\.g_(pair|word_group)\[} [plain_name $inst]] && ![[$inst getMaster] isBlock]} {
      dict set path_ids [$inst getId] 1
    }
  }
  set units [cell_units $block]
  set east {}
  set east_ids {}
  set east_other 0
  foreach inst [$block getInsts] {
    set id [$inst getId]
    if {[[$inst getMaster] isBlock] || [lindex [centre $inst $dbu] 0] <= $east_edge} continue
    if {[dict exists $path_ids $id]} {
      lappend east [plain_name $inst]
      dict set east_ids $id 1
    } elseif {[dict exists $units $id] && [dict get $units $id] in {reader queue}} {
      incr east_other
    }
  }

  # NET LENGTH
  # Half-perimeter of every net that an rd_out pin or a read-path cell drives
  set length 0.0
  foreach net [$block getNets] {
    set driven 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[dict exists $path_ids [$inst getId]] || ([[$inst getMaster] isBlock] && [string match rd_out* [[$iterm getMTerm] getName]])} {
        set driven 1
      }
    }
    if {!$driven} continue
    set x_low 1e12
    set x_high -1e12
    set y_low 1e12
    set y_high -1e12
    foreach iterm [$net getITerms] {
      lassign [pin_position $iterm $dbu] x y
      set x_low [expr {min($x_low, $x)}]
      set x_high [expr {max($x_high, $x)}]
      set y_low [expr {min($y_low, $y)}]
      set y_high [expr {max($y_high, $y)}]
    }
    set length [expr {$length + $x_high - $x_low + $y_high - $y_low}]
  }

  # REGISTER CENTROIDS
  set members {}
  foreach inst [$block getInsts] {
    if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
    set name [plain_name $inst]
    foreach {group pattern expected} $groups {
      if {[regexp $pattern $name]} {
        dict lappend members $group $inst
        break
      }
    }
  }
  emit ""
  emit [format "%-12s %9s %9s %9s %9s %9s" group registers expected "x (um)" "y (um)" east]
  foreach {group pattern expected} $groups {
    set found [expr {[dict exists $members $group] ? [llength [dict get $members $group]] : 0}]
    if {!$found} {
      emit [format "%-12s %9d %9s %9s %9s %9s" $group 0 $expected - - -]
      fail $group "no registers match $pattern"
      continue
    }
    set x_sum 0.0
    set y_sum 0.0
    set east_count 0
    foreach inst [dict get $members $group] {
      lassign [centre $inst $dbu] x y
      set x_sum [expr {$x_sum + $x}]
      set y_sum [expr {$y_sum + $y}]
      incr east_count [dict exists $east_ids [$inst getId]]
    }
    emit [format "%-12s %9d %9s %9.2f %9.2f %9d" $group $found $expected [expr {$x_sum / $found}] \
      [expr {$y_sum / $found}] $east_count]
    if {$expected ne "-" && $found != $expected} {
      fail $group "$found registers, expected $expected"
    }
  }

  # EAST OF THE SRAM ROW
  set east_name [plain_name [dict get $banks $east_bank]]
  emit ""
  emit [format "read-path cells: %d, east of bank %d (centre beyond x %.2f um): %d" [dict size $path_ids] $east_bank \
    $east_edge [llength $east]]
  emit "other reader and queue cells east of bank $east_bank, not judged: $east_other"
  emit [format "read-path net length (half-perimeter): %.0f um" $length]
  foreach name [lrange [lsort -dictionary $east] 0 4] {
    emit "  $name"
  }
  if {[llength $east]} {
    fail east "[llength $east] read-path cells east of $east_name"
  }

  # RD_OUT TO READ-DATA REGISTERS
  emit ""
  emit [format "%-4s %8s %9s %12s  %s" bank pins registers "longest (um)" "longest pin -> register"]
  foreach bank [lsort -integer [dict keys $banks]] {
    set sram [dict get $banks $bank]
    set pins 0
    set lost {}
    set registers {}
    set longest -1
    foreach iterm [$sram getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {![string match rd_out* $pin]} continue
      incr pins
      set net [$iterm getNet]
      set reached {}
      if {$net ne "NULL"} {
        set reached [reached_registers $net $dbu]
      }
      if {![dict size $reached]} {
        lappend lost $pin
        continue
      }
      lassign [pin_position $iterm $dbu] pin_x pin_y
      dict for {name position} $reached {
        dict set registers $name 1
        lassign $position x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance > $longest} {
          set longest $distance
          set longest_path "$pin -> $name"
        }
      }
    }
    if {$longest < 0} {
      emit [format "%-4d %8d %9d %12s" $bank $pins 0 -]
      fail "bank $bank" "no rd_out pin of [plain_name $sram] reaches a read-data register"
      continue
    }
    emit [format "%-4d %8d %9d %12.2f  %s" $bank $pins [dict size $registers] $longest $longest_path]
    if {[llength $lost]} {
      fail "bank $bank" "[llength $lost] rd_out pins reach no read-data register: [lrange $lost 0 4]"
    }
  }
}

if {[catch {measure $::env(ODB)} message]} {
  fail error $message
}

# REPORT
if {[llength $failures]} {
  lappend lines "" "check_read_path: FAIL [join [lsort -unique $failures] {, }]"
} else {
  lappend lines "" "check_read_path: PASS"
}
file mkdir [file dirname $::env(REPORT)]
set report [open $::env(REPORT) w]
foreach line $lines {
  puts $line
  puts $report $line
}
close $report
if {[llength $failures]} {
  exit 1
}
