# NAMES
proc names {objects} {
  set names {}
  foreach object $objects {
    lappend names [get_full_name $object]
  }
  return $names
}

# CLOCK ARRIVAL
# Latency of the rising edge at a clock pin, midway between early and late, at one corner
proc pin_latency {pin corner} {
  sta::find_timing
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> scene clock]} continue
      if {$scene ne $corner} continue
      lappend times [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]
    }
    $paths finish
  }
  if {![llength $times]} { return "" }
  set middle [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
  return [sta::time_sta_ui $middle]
}

# Mean arrival of each clock's registers at one corner, as the SDC's port budgets count it
proc clock_means {corner} {
  set means {}
  foreach clock [names [all_clocks]] {
    dict set means $clock [mean_clock_arrival $clock $corner]
  }
  return $means
}

# SLACK
# Worst slack, total negative slack and violating endpoints of one clock at one corner, in ps
proc slack_summary {clock corner side} {
  set worst [find_timing_paths -path_group $clock -scenes $corner -path_delay $side -group_path_count 1]
  if {![llength $worst]} {
    return [list "-" 0.0 0]
  }
  # A path end lives only until the next search, so its slack is taken at once
  set worst_slack [format %.1f [get_property [lindex $worst 0] slack]]
  set total 0.0
  set count 0
  foreach path_end [find_timing_paths -path_group $clock -scenes $corner -path_delay $side \
      -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
    set total [expr {$total + [get_property $path_end slack]}]
    incr count
  }
  return [list $worst_slack $total $count]
}

# Setup and hold of every clock at both corners
proc report_corner_slack {file} {
  set report [open $file w]
  puts $report [format "%-8s %-6s %10s %12s %8s %10s %12s %8s" clock corner "setup WNS" "setup TNS" violators \
    "hold WNS" "hold TNS" violators]
  foreach clock [names [all_clocks]] {
    foreach corner {slow fast} {
      lassign [slack_summary $clock $corner max] setup_worst setup_total setup_count
      lassign [slack_summary $clock $corner min] hold_worst hold_total hold_count
      puts $report [format "%-8s %-6s %10s %12.1f %8d %10s %12.1f %8d" $clock $corner \
        $setup_worst $setup_total $setup_count $hold_worst $hold_total $hold_count]
    }
  }
  close $report
}
