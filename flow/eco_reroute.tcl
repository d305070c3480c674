source flow/settings.tcl
source flow/eco_output.tcl
set eco_out $::env(ECO_OUT)
read_db $design_dir/${eco_out}_unrouted.odb
apply_design_settings

# REROUTE
# The global routes of the ECO's session are kept, and every signal wire is drawn afresh
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
}
detailed_route -output_drc $design_dir/reports/${eco_out}_drc.rpt -droute_end_iter 64 -verbose 1
write_routed $eco_out
