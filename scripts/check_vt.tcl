read_db $::env(ODB)

set max_slvt_share 0.32

# INSTANCES BY FLAVOR
# Physical cells (taps, fill, decap) and the SRAMs carry no logic and are not counted
set count {R 0 L 0 SL 0}
set other 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master] || [[$inst getMaster] isBlock]} continue
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> tag]} {
    dict incr count $tag
  } else {
    incr other
    puts "no flavor in $master ([$inst getName])"
  }
}
set total [tcl::mathop::+ {*}[dict values $count]]

puts "threshold flavors, $::env(ODB)"
puts [format "%-8s %10s %8s" flavor instances share]
foreach {tag label} {L LVT R RVT SL SLVT} {
  puts [format "%-8s %10d %7.1f%%" $label [dict get $count $tag] [expr {100.0 * [dict get $count $tag] / max($total, 1)}]]
}
puts [format "SLVT limit %.0f%%" [expr {100 * $max_slvt_share}]]

if {$other || $total == 0 || [dict get $count SL] > $max_slvt_share * $total} {
  puts FAIL
  exit 1
}
puts PASS
