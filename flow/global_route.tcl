# CONSTRAINTS
set scan_en_free 1
set sdc_file constraints/func.sdc
source flow/settings.tcl
source flow/report.tcl
source flow/timing.tcl
read_db $design_dir/cts.odb
apply_design_settings
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# TRUNK RULE
# The tree stage puts a rule of double width and spacing on the trunk nets. With it, the incremental route
# inside the repair below stopped with GRT-0228 (an edge usage of 65535, run r9), so the rule is taken off
# before routing. The tree had 262.8 ps of insertion and 32.4 ps of skew without it at the slow corner.
set ruled 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ruled
  }
}
puts "Trunk rule taken off $ruled clock nets"

# ROUTING RESOURCES
# M2 and M3 carry the pin access and most of the demand, so they keep the larger reserve. The design used
# 26% of the resources at run r3 (M2 and M3 41%, M7 4%), yet the first route needed ten extra iterations
# to clear local overflow, and in run r4 the repaired route took the SRAM read paths on detours that cost
# 174 ps. The reserves are therefore lower than the platform's.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.2
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5-M7 0.1

# GLOBAL ROUTE
# Congestion is judged here, before detailed routing is paid for. The router runs to the end with
# congestion allowed, so that the overflow is reported, and the stage then stops on any overflow.
pin_access

# Returns the total overflow of the last congestion table in a routing log
proc overflow_of {log} {
  set overflow ""
  foreach line [split $log \n] {
    if {[regexp {^Total\s+(.*)$} $line -> columns]} {
      set overflow [lindex $columns end]
    }
  }
  return $overflow
}

# Routes the whole design with congestion allowed and returns its overflow
proc route_all {report} {
  utl::teeStringBegin
  global_route -allow_congestion -congestion_iterations 100 -congestion_report_file $report -verbose
  set overflow [overflow_of [utl::teeStringEnd]]
  if {$overflow eq ""} {
    error "global route printed no congestion table"
  }
  return $overflow
}

proc stop_on_overflow {overflow report} {
  global design_dir
  puts "Global route overflow: $overflow"
  if {$overflow != 0} {
    write_db $design_dir/route_congested.odb
    error "global route left $overflow overflow, see $report"
  }
}

set report $design_dir/reports/congestion.rpt
stop_on_overflow [route_all $report] $report

# TIMING AT GLOBAL ROUTE
estimate_parasitics -global_routing
report_stage global_route
set setup_slack [get_property [lindex [find_timing_paths -path_delay max -sort_by_slack] 0] slack]
set hold_slack [get_property [lindex [find_timing_paths -path_delay min -sort_by_slack] 0] slack]
puts [format "Global route: worst setup slack %.1f ps, worst hold slack %.1f ps" $setup_slack $hold_slack]

# REPAIR AFTER GLOBAL ROUTE
# The repair runs whatever the slack, with a slew margin, so that the routed database has no slew left to
# repair, where only sizing is cheap
puts "Global route: [sta::max_slew_violation_count] pins over the slew limit"
global_route -start_incremental
# Setup is repaired with 5 ps of margin, and again after the hold repair, whose resizing took the worst
# path from +0.1 to -13.3 ps in run r22. The routed extraction took another 5 ps off before the ECO there.
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose
repair_hold -hold_margin 15 -max_buffer_percent 40 -verbose
repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose
legalize
check_placement
# The incremental route keeps every untouched net where it was. Where it leaves overflow, which the first
# route cleared only in its extra iterations, the repaired design is routed again from the start.
utl::teeStringBegin
global_route -end_incremental -allow_congestion -verbose
set overflow [overflow_of [utl::teeStringEnd]]
puts "Incremental global route overflow: [expr {$overflow eq "" ? "not reported" : $overflow}]"
if {$overflow eq "" || $overflow != 0} {
  set report $design_dir/reports/congestion_repair.rpt
  stop_on_overflow [route_all $report] $report
}
estimate_parasitics -global_routing
puts "Global route after repair: [sta::max_slew_violation_count] pins over the slew limit"
report_stage global_route_repair
report_corner_slack $design_dir/reports/global_route_timing.rpt
write_db $design_dir/global_route.odb

