# Lists the clock leaf nets whose buffer stands farthest from its registers, with the mean place of the
# registers, as a probe of the tree builder's leaf placement. It judges nothing and always exits 0.
# Use: ODB=<database> openroad -no_init -exit scripts/clock_leaves.tcl
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set rows {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  lassign [[$driver getInst] getLocation] dx dy
  set far 0.0
  set count 0
  set sum_x 0
  set sum_y 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[[$iterm getInst] getMaster] getName]
    if {!([string match DFF* $master] || [string match SDF* $master])} continue
    lassign [[$iterm getInst] getLocation] x y
    set far [expr {max($far, double(abs($x - $dx) + abs($y - $dy)) / $dbu)}]
    incr count
    incr sum_x $x
    incr sum_y $y
  }
  if {!$count} continue
  set mean_x [expr {double($sum_x) / $count / $dbu}]
  set mean_y [expr {double($sum_y) / $count / $dbu}]
  lappend rows [list [$net getName] $count $far [expr {double($dx) / $dbu}] [expr {double($dy) / $dbu}] $mean_x $mean_y]
}
puts "clock leaf nets of $::env(ODB): [llength $rows]; the 12 whose farthest register is farthest from the buffer"
puts [format "%-62s %5s %9s %15s %15s" net regs "far (um)" "buffer (um)" "registers (um)"]
foreach row [lrange [lsort -real -decreasing -index 2 $rows] 0 11] {
  lassign $row name count far bx by mx my
  puts [format "%-62s %5d %9.1f %7.1f,%-7.1f %7.1f,%-7.1f" $name $count $far $bx $by $mx $my]
}
