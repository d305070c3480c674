# OUTPUT
# A round's result is written only with a clean detailed route
proc write_routed {eco_out} {
  global design_dir
  set violations [drt::detailed_route_num_drvs]
  puts "ECO detailed route violations: $violations"
  if {$violations > 0} {
    write_db $design_dir/${eco_out}_violations.odb
    error "the ECO's detailed route left $violations violations, see $design_dir/reports/${eco_out}_drc.rpt"
  }
  write_db $design_dir/$eco_out.odb
}
