# Lists the clock arrivals at the register and SRAM clock pins of one clock on a database at one corner,
# without the derates of the slack analysis: the latest pins, the earliest, and the mean. The arrivals are
# those of the max analysis, with the constraints' driving cell on the clock port, so they run later than
# the views' clock-tree arcs, which make check-views judges; make check-clock-tree judges insertion and skew.
# Use: CLK=<clk|ctl_clk> CORNER=<slow|fast> ODB=<database> SDC=constraints/func.sdc
#      openroad -no_init -exit scripts/clock_arrivals.tcl
source [file join [file dirname [info script]] load_corner.tcl]
unset_timing_derate
set rows {}
foreach pin [all_registers -clock $::env(CLK) -clock_pins] {
  set time [get_property $pin arrival_max_rise]
  if {$time eq "" || abs($time) > 1e20} {
    error "no clock arrival at [get_full_name $pin]"
  }
  set master [[[sta::sta_to_db_inst [$pin instance]] getMaster] getName]
  lappend rows [list $time [get_full_name $pin] $master]
}
if {[llength $rows] == 0} {
  error "no clock pin of $::env(CLK)"
}
set rows [lsort -real -decreasing -index 0 $rows]
puts "clock arrivals of $::env(CLK) at the $corner corner, $::env(ODB), without derates (ps)"
foreach row [lrange $rows 0 4] {
  puts [format "latest   %8.1f  %s  %s" {*}$row]
}
puts [format "earliest %8.1f  %s  %s" {*}[lindex $rows end]]
set sum 0.0
foreach row $rows {
  set sum [expr {$sum + [lindex $row 0]}]
}
puts [format "mean     %8.1f  over %d clock pins" [expr {$sum / [llength $rows]}] [llength $rows]]
