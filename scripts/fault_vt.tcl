read_db $::env(ODB)
set db [ord::get_db]

set target_share 0.40

# BAD INPUT
# RVT and LVT logic cells are swapped for their SLVT twins in database order until 40% of the counted
# cells are SLVT, beyond the 32% limit
set total 0
set slvt 0
set candidates {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master] || [[$inst getMaster] isBlock]} continue
  incr total
  if {[string match *_ASAP7_75t_SL $master]} {
    incr slvt
  } elseif {[regexp {^(.+)_ASAP7_75t_(L|R)$} $master -> base]} {
    lappend candidates $inst $base
  }
}
foreach {inst base} $candidates {
  if {$slvt > $target_share * $total} break
  set twin [$db findMaster ${base}_ASAP7_75t_SL]
  if {$twin eq "NULL" || ![$inst swapMaster $twin]} continue
  incr slvt
}
if {$slvt <= $target_share * $total} {
  error "only $slvt of $total cells could be made SLVT"
}
puts [format "%d of %d cells are SLVT (%.1f%%)" $slvt $total [expr {100.0 * $slvt / $total}]]

file mkdir [file dirname $::env(FAULT_ODB)]
write_db $::env(FAULT_ODB)
