# CONSTRAINTS
set scan_en_free 1
set sdc_file constraints/func.sdc
source flow/settings.tcl
source flow/report.tcl
read_db $design_dir/global_route.odb
apply_design_settings
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# DETAILED ROUTE
# The router's result depends on its thread count, which settings.tcl pins to THREADS
detailed_route -output_drc $design_dir/reports/route_drc.rpt \
  -output_maze $design_dir/reports/route_maze.log \
  -droute_end_iter 64 -verbose 1
set violations [drt::detailed_route_num_drvs]
puts "Detailed route violations: $violations"
if {$violations > 0} {
  write_db $design_dir/route_violations.odb
  error "detailed route left $violations violations, see $design_dir/reports/route_drc.rpt"
}

# OUTPUT
write_db $design_dir/route.odb
