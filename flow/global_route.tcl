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

# ROUTING RESOURCES
# M2 and M3 carry the pin access and most of the demand (over 40% of their tracks at the first global
# route), so they keep the larger reserve. M5 to M7 were a quarter used or less, and are opened further
# to draw the long nets up to their lower resistance.
set_global_routing_layer_adjustment M2 0.35
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5-M7 0.15

# GLOBAL ROUTE
# Congestion is judged here, before detailed routing is paid for. The router runs to the end with
# congestion allowed, so that the overflow is reported, and the stage then stops on any overflow.
pin_access

# Routes the whole design with congestion allowed and returns the total overflow of the last table
proc route_all {report} {
  utl::teeStringBegin
  global_route -allow_congestion -congestion_iterations 100 -congestion_report_file $report -verbose
  set overflow ""
  foreach line [split [utl::teeStringEnd] \n] {
    if {[regexp {^Total\s+(.*)$} $line -> columns]} {
      set overflow [lindex $columns end]
    }
  }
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

# REPAIR AT GLOBAL ROUTE
estimate_parasitics -global_routing
report_stage global_route
set setup_slack [get_property [lindex [find_timing_paths -path_delay max -sort_by_slack] 0] slack]
set hold_slack [get_property [lindex [find_timing_paths -path_delay min -sort_by_slack] 0] slack]
puts [format "Global route: worst setup slack %.1f ps, worst hold slack %.1f ps" $setup_slack $hold_slack]
if {$setup_slack < 0 || $hold_slack < 0} {
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
  repair_timing -hold -hold_margin 15 -max_buffer_percent 40 -verbose
  detailed_placement
  check_placement
  # The incremental route stopped on congestion that the first route clears in ten extra iterations, so the
  # repaired design is routed again from the start.
  global_route -end_incremental -allow_congestion
  set report $design_dir/reports/congestion_repair.rpt
  stop_on_overflow [route_all $report] $report
  estimate_parasitics -global_routing
  report_stage global_route_repair
}
report_corner_slack $design_dir/reports/global_route_timing.rpt
write_db $design_dir/global_route.odb

