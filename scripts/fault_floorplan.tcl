set design_dir [expr {[info exists ::env(DESIGN_DIR)] ? $::env(DESIGN_DIR) : "build/iti_canceller"}]
read_db $design_dir/place.odb

# BAD INPUT
# A copy of the placed database with the first SRAM turned from S to R0, which the check must reject
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128" && [regexp {\[0\\?\]} [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
  }
}
file mkdir [file dirname $::env(FAULT_ODB)]
write_db $::env(FAULT_ODB)
