read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# EASTERNMOST SRAM
set east_edge -1
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getBBox] xMax] > $east_edge} {
    set east_edge [[$inst getBBox] xMax]
    set sram $inst
  }
}
if {$east_edge < 0} {
  error "no SRAM in $::env(ODB)"
}
set sram_box [$sram getBBox]
set middle [expr {([$sram_box yMin] + [$sram_box yMax]) / 2}]

# FIRST LOW_PART FLOP
set flops {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^u_llr_path\.u_buffer\.g_word_group\[[0-9]+\]\.low_part\[} $name]} {
    dict set flops $name $inst
  }
}
if {![dict size $flops]} {
  error "no low_part flop in $::env(ODB)"
}
set name [lindex [lsort -dictionary [dict keys $flops]] 0]
set flop [dict get $flops $name]

# BAD INPUT
# The flop goes to the middle of the row segment east of the SRAM at the SRAM's mid-height, on a site of
# that row. It may overlap a cell already there, which the check does not look at.
set target ""
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] >= $east_edge && [$box yMin] <= $middle && [$box yMax] > $middle} {
    set target $row
  }
}
if {$target eq ""} {
  error "no row east of [$sram getName] at y [expr {$middle / double($dbu)}] um"
}
set box [$target getBBox]
set spacing [$target getSpacing]
set x [expr {[$box xMin] + ([$box xMax] - [$box xMin]) / 2 / $spacing * $spacing}]
$flop setOrient [$target getOrient]
$flop setLocation $x [$box yMin]
$flop setPlacementStatus PLACED
puts [format "%s moved to %.3f %.3f um" $name [expr {$x / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]

file mkdir [file dirname $::env(FAULT_ODB)]
write_db $::env(FAULT_ODB)
