# SRAM CLOCK SKEW
# The leaf balance raises the registers but not the SRAMs, which then came 86 ps before the latest register
# at the slow corner (run r5). An SRAM clock pin more than 70 ps ahead of the latest register at either
# corner gets a BUFx4 in front of it, which adds about 15 ps and takes that much from its read path.
proc register_latest {corner} {
  set latest 0.0
  foreach pin [all_registers -clock clk -clock_pins] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
    set latest [expr {max($latest, [pin_latency $pin $corner])}]
  }
  return $latest
}

set sram_buffers 0
for {set round 0} {$round < 3} {incr round} {
  set latest [dict create slow [register_latest slow] fast [register_latest fast]]
  set early {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [get_pins [$inst getName]/clk]
    foreach corner {slow fast} {
      if {[pin_latency $pin $corner] < [dict get $latest $corner] - 70} {
        lappend early $inst
        break
      }
    }
  }
  foreach inst $early {
    set iterm [$inst findITerm clk]
    lassign [[$iterm getNet] getFirstOutput] driver
    lassign [[$driver getInst] getLocation] x y
    insert_buffer -load_pins [list [$iterm getName]] -buffer_cell BUFx4_ASAP7_75t_L \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name clkdly_sram_$sram_buffers
    incr sram_buffers
  }
  if {![llength $early]} break
  estimate_parasitics -placement
}
puts "SRAM clock pins delayed: $sram_buffers BUFx4"
