# CONSTRAINTS
set scan_en_free 1
set sdc_file constraints/func.sdc
source flow/settings.tcl
read_db $design_dir/vt.odb
apply_design_settings
set block [ord::get_db_block]

# FILL
# Plain fillers of each threshold voltage close every gap beside cells of their own implant, and the taps
# stay where they are. Decap cells are left out, because after routing their M1 can break the spacing to
# wires.
set fillers {}
foreach vt {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement -verbose
global_connect

# DATABASE AND DEF
write_db $design_dir/final.odb
write_def $design_dir/final.def

# GDS AND PICTURE
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
exec $python flow/stream.py [$block getName] $design_dir/final.def $design_dir/final.gds >@ stdout 2>@ stderr
exec $python flow/picture.py $design_dir/final.gds $design_dir/reports/final.png >@ stdout 2>@ stderr
