source flow/settings.tcl
source flow/report.tcl
read_db $design_dir/pdn.odb
apply_design_settings
read_sdc $sdc_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SCAN FLOPS
# scan_replace fails on ASAP7, so every plain flop is swapped for SDFHx1 of the same threshold voltage in
# the database. The reset synchronizers' flops stay plain and off the chains.
set scan_enable [$block findNet scan_en]
set synchronizer_flops {}
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx1_ASAP7_75t_(.+)$} [[$inst getMaster] getName] -> vt]} continue
  set name [$inst getName]
  if {[string match *.sync_q* $name] || [string match *.late_q* $name]} {
    lappend synchronizer_flops $name
    continue
  }
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx1_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
}
global_connect
puts "Reset synchronizer flops kept plain: [lsort $synchronizer_flops]"

# SYNTHESIS BUFFERS
# The synthesis buffers go, and the repair after placement buffers by the placed wires instead. The
# resizer inside timing-driven placement only weighs the nets here: with its changes kept, it took every
# buffer out and built gain-based trees of its own, 10,037 buffers and inverters (4.2 mW) in run r18,
# after 6,875 more from a gain-based repair before placement that it threw away again.
remove_buffers

# ANCHORS
# The SRAM pins stand in the top half of the row, and the only rows at their height outside the
# channels lie east of bank 7. Left free, the pair selects of the read data and the drivers of the write
# data go there after the pins, and the read-data registers, the word selects and the fill buffer follow
# them (runs r9 to r19). Each pair select is held at the foot of its channel and each write-data driver
# below the middle of the row during global placement, and is released for legalization.
proc anchor_cells {insts box} {
  set block [ord::get_db_block]
  set site [lindex [[lindex [$block getRows] 0] getSite] 0]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set core [$block getCoreArea]
  lassign $box x_min y_min x_max y_max
  set y [expr {[$core yMin] + (($y_max - [$core yMin]) / $row_height - 1) * $row_height}]
  set x $x_min
  foreach inst $insts {
    set width [[$inst getMaster] getWidth]
    if {$x + $width > $x_max} {
      set x $x_min
      set y [expr {$y - $row_height}]
      if {$y < $y_min} {
        error "anchor box [list $box] too small for [llength $insts] cells"
      }
    }
    set x [expr {[$core xMin] + (($x - [$core xMin] + $site_width - 1) / $site_width) * $site_width}]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set x [expr {$x + 2 * $width}]
  }
  return $insts
}

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    regexp {\[([0-9]+)\\?\]} [$inst getName] -> bank
    dict set banks $bank $inst
  }
}
set anchored {}
for {set pair 0} {$pair < 4} {incr pair} {
  set west [[dict get $banks $pair] getBBox]
  set east [[dict get $banks [expr {$pair + 4}]] getBBox]
  set selects {}
  foreach bank [list $pair [expr {$pair + 4}]] {
    foreach iterm [[dict get $banks $bank] getITerms] {
      if {![string match rd_out* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
      foreach sink [[$iterm getNet] getITerms] {
        set inst [$sink getInst]
        if {![[$inst getMaster] isBlock] && [lsearch -exact $selects $inst] < 0} {
          lappend selects $inst
        }
      }
    }
  }
  set middle [expr {([$west xMax] + [$east xMin]) / 2}]
  set foot [expr {[$west yMin] - round(2.5 * $dbu)}]
  lappend anchored {*}[anchor_cells $selects [list [expr {$middle - 14 * $dbu}] [expr {$foot - 12 * $dbu}] \
    [expr {$middle + 14 * $dbu}] $foot]]
}

set writers {}
foreach iterm [[dict get $banks 0] getITerms] {
  if {![string match wd_in* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
  foreach driver [[$iterm getNet] getITerms] {
    if {[$driver isOutputSignal] && [lsearch -exact $writers [$driver getInst]] < 0} {
      lappend writers [$driver getInst]
    }
  }
}
set row_middle [expr {([[[dict get $banks 1] getBBox] xMax] + [[[dict get $banks 2] getBBox] xMin]) / 2}]
set foot [expr {[[[dict get $banks 1] getBBox] yMin] - round(2.5 * $dbu)}]
lappend anchored {*}[anchor_cells $writers [list [expr {$row_middle - 10 * $dbu}] [expr {$foot - 12 * $dbu}] \
  [expr {$row_middle + 10 * $dbu}] $foot]]
puts "Cells anchored: [llength $anchored]"

# GLOBAL PLACEMENT
global_placement -timing_driven -density 0.60 -keep_resize_below_overflow 0
foreach inst $anchored {
  $inst setPlacementStatus PLACED
}

# SCAN CHAINS
# Each flop's clock is traced back through clock gates and buffers to its port
source flow/clock_port.tcl

# Flops of a chain, ordered up one half of its area and down the other in 5 um bands, so that the
# chain starts and ends at the south edge
proc chain_order {flops} {
  set by_x [lsort -real -index 1 $flops]
  set half [expr {[llength $by_x] / 2}]
  set order {}
  foreach part [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]] direction {1 -1} {
    set keyed {}
    foreach flop $part {
      lassign $flop inst x y
      set band [expr {int($y / 5.0)}]
      set along [expr {$band % 2 ? -$x : $x}]
      lappend keyed [list $inst [expr {$direction * $band}] [expr {$direction * $along}]]
    }
    foreach flop [lsort -real -index 1 [lsort -real -index 2 $keyed]] {
      lappend order [lindex $flop 0]
    }
  }
  return $order
}

# Chains 0 to 6 take the clk flops in seven stripes from west to east, and chain 7 the ctl_clk flops
set domains [dict create clk {} ctl_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $domains $port]} {
    error "scan flop [$inst getName] is clocked from '$port'"
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  dict lappend domains $port [list $inst $x $y]
}
set chains {}
set core_flops [lsort -real -index 1 [dict get $domains clk]]
set length [expr {int(ceil([llength $core_flops] / 7.0))}]
for {set chain 0} {$chain < 7} {incr chain} {
  lappend chains [chain_order [lrange $core_flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]]
}
lappend chains [chain_order [dict get $domains ctl_clk]]

# The scan outputs are tied low in the RTL. The tie cell and buffers in front of each port are removed,
# and the port then takes the chain's last flop.
proc untie {port} {
  set net [$port getNet]
  $port disconnect
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0} {
      break
    }
    if {$driver eq "" || ![regexp {^(TIE|BUF)} [[$driver getMaster] getName]]} {
      error "[$port getName] is not tied off"
    }
    set input [$driver findITerm A]
    set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}

set chain 0
foreach flops $chains {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_scan"]
      [$flop findITerm QN] connect $previous
    }
  }
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  untie $scan_out
  $scan_out connect $previous
  puts "Scan chain $chain: [llength $flops] flops"
  incr chain
}

# Chain order for the shift test, a chain number and a flop a line from scan_in to scan_out
set order [open $design_dir/reports/scan_chains.txt w]
set chain 0
foreach flops $chains {
  foreach flop $flops {
    puts $order "$chain [string map {\\ {}} [$flop getName]]"
  }
  incr chain
}
close $order

# CONSTRAINT CHECK
# With the chains stitched every port is connected, so an endpoint or input that the functional SDC does not
# reach stops the flow here
if {![check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay]} {
  error "the functional SDC leaves endpoints, clocks or input delays unset"
}

# SRAM READ BUFFERS
# Each rd_out pin gets a buffer beside it in the channel, which drives the wire down to the pair select
# below the channel's foot. Unbuffered, that wire took 354 ps at 54 fF behind the SRAM (run r5).
set read_buffers 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set macro_box [$inst getBBox]
  set macro_middle [expr {([$macro_box xMin] + [$macro_box xMax]) / 2}]
  foreach iterm [$inst getITerms] {
    if {![string match rd_out* [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set box [$iterm getBBox]
    set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
    if {[$box xMin] > $macro_middle} {
      set x [expr {double([$box xMax]) / $dbu + 0.3}]
    } else {
      set x [expr {double([$box xMin]) / $dbu - 0.8}]
    }
    insert_buffer -net [$net getName] -buffer_cell BUFx4f_ASAP7_75t_SL -location [list $x $y] \
      -buffer_name rdbuf_$read_buffers -net_name rdbuf_net_$read_buffers
    incr read_buffers
  }
}
puts "SRAM read buffers: $read_buffers"

# CHANNEL FENCES
# Only buffers and inverters may stand between the SRAMs of a pair (legalize in settings.tcl)
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    regexp {\[([0-9]+)\\?\]} [$inst getName] -> bank
    dict set srams $bank $inst
  }
}
for {set pair 0} {$pair < 4} {incr pair} {
  set west [[dict get $srams $pair] getBBox]
  set east [[dict get $srams [expr {$pair + 4}]] getBBox]
  set region [odb::dbRegion_create $block channel_$pair]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [$west xMax] [$west yMin] [$east xMin] [$west yMax]
  odb::dbGroup_create $region channel_$pair
}

# PORT BUFFERS AND DESIGN REPAIR
# The 20% slew margin covers the step from estimated to extracted parasitics, which left 38 register
# inputs over the limit in run r5
estimate_parasitics -placement
buffer_ports
repair_design -slew_margin 20 -cap_margin 10

# DETAILED PLACEMENT
legalize
optimize_mirroring
check_placement -verbose

# TIMING REPAIR
# Setup is repaired at the slow corner, and hold waits for the clock tree. The read path's registers take 35 ps of extra setup uncertainty while the repair runs, so that the read
# stage, the alignment and the mapping into the queue each keep 30 ps at placement. The stage from the
# LLR register through a mapper to a queue entry was the worst in run r19 (-16.9 ps before the ECO).
estimate_parasitics -placement
set read_clock_pins {}
foreach inst [get_cells -hierarchical *] {
  if {[regexp {^u_llr_path\.(u_queue\.g_(place|slot).*\.entry_(sym|var)|u_aligner\.llr|u_buffer\.g_word_group.*\.(low|high)_part)} \
         [get_full_name $inst]]} {
    lappend read_clock_pins [get_pins -of_objects $inst -filter "lib_pin_name==CLK"]
  }
}
set_clock_uncertainty -setup 65 $read_clock_pins
repair_timing -setup -repair_tns 100
unset_clock_uncertainty -setup $read_clock_pins
legalize
check_placement -verbose

# OUTPUT
estimate_parasitics -placement
report_stage place
write_db $design_dir/place.odb
write_sdc $design_dir/place.sdc
