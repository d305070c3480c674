# CONSTRAINTS
set scan_en_free 1
set sdc_file constraints/func.sdc
source flow/settings.tcl
source flow/report.tcl
source flow/timing.tcl
read_db $design_dir/place.odb
apply_design_settings
read_sdc $sdc_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
estimate_parasitics -placement

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own and clock them well before the
# registers, so their clock pins are taken off and hung on the register tree once it is built.
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    if {![get_property [get_pins [$iterm getName]] is_clock]} continue
    set registers {}
    foreach load [$net getITerms] {
      set master [[[$load getInst] getMaster] getName]
      if {[string match DFF* $master] || [string match SDF* $master]} {
        lappend registers $load
      }
    }
    if {![llength $registers]} {
      puts "SRAM clock pin [$iterm getName] shares its net with no register and stays on the tree builder's macro tree"
      continue
    }
    lappend sram_pins [list $iterm $registers]
    $iterm disconnect
  }
}

# CLOCK TREE
# Clusters of 20 sinks within 30 um hold each leaf net near 20 fF, which a BUFx12 or BUFx16f drives well
# under the 60 ps clock-pin slew at the typical corner, and a buffer every 60 um of M5 keeps the trunk's
# slew below that of a leaf. SLVT buffers take about 40 ps off the insertion delay of an LVT tree (run r5
# had 359 ps at the slow corner). The tree gets no non-default rule here, because repair_timing then stops
# with ODB-0445; the trunk gets one after the repair.
clock_tree_synthesis \
  -buf_list {BUFx12_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
  -root_buf BUFx16f_ASAP7_75t_SL \
  -sink_clustering_enable \
  -sink_clustering_size 20 \
  -sink_clustering_max_diameter 30 \
  -distance_between_buffers 60 \
  -repair_clock_nets \
  -apply_ndr none

# CLOCK GATES
# The tree builder delays the register tree with delay buffers of its own to match the trees below the
# clock gates, which put the latest registers at 340 ps at the slow corner. The delay buffers are removed,
# and the leaf balance below evens out the rest.
proc bypass {buffer} {
  set input_net [[$buffer findITerm A] getNet]
  set output_net [[$buffer findITerm Y] getNet]
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] eq $buffer} continue
    $iterm disconnect
    $iterm connect $input_net
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output_net
}

set delay_buffers [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] delaybuf_*]
foreach name $delay_buffers {
  bypass [$block findInst $name]
}
puts "Tree builder's delay buffers removed: [llength $delay_buffers]"

# GATE DRIVERS
# The tree builder spreads the leaves of its tree above the clock gates by its H-tree, not by where the
# gates stand, and run r16's fix hung every gate on the root net instead, 25 loads over 148 um with 105 to
# 192 ps of slew at the gates. That tree is taken out. The gates of each clock are grouped within 20 um,
# and each group gets a BUFx16f at its middle, fed from the root net, so that a gate sees a short net from
# a strong driver and the gated trees start no later than from the root net itself. A group within 25 um
# of the root buffer stays on the root net, where a driver would add only its own delay.
proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

set gate_groups {}
set gate_tree {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set clock_pin [$inst findITerm CLK]
  set net [$clock_pin getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      error "clock gate [$inst getName] is not below a buffer of the tree builder"
    }
    set above [[[$driver getInst] findITerm A] getNet]
    if {[$above getFirstOutput] eq "NULL"} break
    dict set gate_tree [[$driver getInst] getName] 1
    set net $above
  }
  $clock_pin disconnect
  dict lappend gate_groups [$net getName] $inst
}

# Buffers of the old gate tree that now drive only the tree builder's dummy loads go, with the dummies
set removed 0
set changed 1
while {$changed} {
  set changed 0
  foreach name [dict keys $gate_tree] {
    set buffer [$block findInst $name]
    if {$buffer eq "NULL"} continue
    set output_net [[$buffer findITerm Y] getNet]
    set dummies {}
    set live 0
    foreach iterm [$output_net getITerms] {
      if {[$iterm getInst] eq $buffer} continue
      if {[string match clkload* [[$iterm getInst] getName]]} {
        lappend dummies [$iterm getInst]
      } else {
        set live 1
      }
    }
    if {$live} continue
    foreach dummy $dummies {
      odb::dbInst_destroy $dummy
    }
    [$buffer findITerm A] disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output_net
    incr removed
    set changed 1
  }
}
puts "Buffers of the tree builder's gate tree removed: $removed"

set drivers 0
dict for {root_name gates} $gate_groups {
  set root_net [$block findNet $root_name]
  set groups {}
  foreach inst [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $gates] {
    lassign [$inst getLocation] x y
    set placed 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lassign [lindex $groups $index] members x_low x_high y_low y_high
      set x_low [expr {min($x_low, $x)}]
      set x_high [expr {max($x_high, $x)}]
      set y_low [expr {min($y_low, $y)}]
      set y_high [expr {max($y_high, $y)}]
      if {$x_high - $x_low <= 20 * $dbu && $y_high - $y_low <= 20 * $dbu} {
        lset groups $index [list [concat $members [list $inst]] $x_low $x_high $y_low $y_high]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend groups [list [list $inst] $x $x $y $y]
    }
  }
  lassign [[[$root_net getFirstOutput] getInst] getLocation] root_x root_y
  foreach group $groups {
    lassign $group members x_low x_high y_low y_high
    set sum_x 0
    set sum_y 0
    set pins {}
    foreach inst $members {
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
      [$inst findITerm CLK] connect $root_net
      lappend pins [[$inst findITerm CLK] getName]
    }
    set reach [expr {max(abs($x_low - $root_x), abs($x_high - $root_x)) + max(abs($y_low - $root_y), abs($y_high - $root_y))}]
    if {$reach <= 25 * $dbu} {
      puts [format "%d gates stay on %s, within %.1f um of its driver" [llength $members] $root_name [expr {double($reach) / $dbu}]]
      continue
    }
    set x [expr {double($sum_x) / [llength $members] / $dbu}]
    set y [expr {double($sum_y) / [llength $members] / $dbu}]
    set name clkgate_${root_name}_$drivers
    insert_buffer -load_pins $pins -buffer_cell BUFx16f_ASAP7_75t_SL -location [list $x $y] \
      -buffer_name $name -net_name ${name}_net
    puts [format "Gate driver %s at %.1f %.1f for %d gates on %s" $name $x $y [llength $members] $root_name]
    incr drivers
  }
}
puts "Gate drivers: $drivers"

# LEAF PLACEMENT
# Below a clock gate whose registers lie in one corner of its region, the tree builder leaves leaf buffers
# where its H-tree puts them, up to 73 um from the middle of their sinks. In run r9 such leaves of the fill
# buffer's gated trees gave 71 ps of clock slew at the typical corner on 20 registers, against 60. Each
# leaf buffer more than 10 um from the mean place of its registers moves there, with the tree builder's
# dummy loads on its net, and the leaf balance below measures the tree as moved.
set moved_leaves 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  set registers 0
  set dummies {}
  set sum_x 0
  set sum_y 0
  set leaf 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master] || [string match SDF* $master]} {
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr registers
    } elseif {[string match clkload* [$inst getName]]} {
      lappend dummies $inst
    } else {
      set leaf 0
      break
    }
  }
  if {!$leaf || !$registers} continue
  set x [expr {$sum_x / $registers}]
  set y [expr {$sum_y / $registers}]
  lassign [[$driver getInst] getLocation] driver_x driver_y
  set offset [expr {double(abs($x - $driver_x) + abs($y - $driver_y)) / $dbu}]
  if {$offset <= 10.0} continue
  foreach inst [concat [list [$driver getInst]] $dummies] {
    $inst setLocation $x $y
  }
  puts [format "Leaf buffer %s moved %.1f um to the middle of its %d registers" \
    [[$driver getInst] getName] $offset $registers]
  incr moved_leaves
}
puts "Leaf buffers moved: $moved_leaves"

# SRAMS ON THE REGISTER TREE
# Each SRAM clock pin gets a buffer of its own beside the leaf buffer that clocks the nearest register of
# its former net (the read selects at the foot of its channel), fed from the same net, so the SRAM switches
# with its registers. Its 25 fF pin would slow a shared leaf. The leaf balance below treats the SRAM's net
# as a leaf like any other, since the read data is registered and the SRAM needs no early clock.
proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

foreach entry $sram_pins {
  lassign $entry iterm registers
  lassign [center [$iterm getBBox]] x y
  set nearest ""
  foreach register $registers {
    lassign [[$register getInst] getLocation] rx ry
    set distance [expr {abs($rx - $x) + abs($ry - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $register
      set best $distance
    }
  }
  set leaf [[[$nearest getNet] getFirstOutput] getInst]
  set feed [$nearest getNet]
  if {[is_buffer $leaf]} {
    set feed [[$leaf findITerm A] getNet]
  }
  $iterm connect $feed
  insert_buffer -load_pins [list [$iterm getName]] -buffer_cell [[$leaf getMaster] getName] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name clkbuf_sram_[[$iterm getInst] getName]
  puts "SRAM clock pin [$iterm getName] fed from [$feed getName], beside [[$nearest getInst] getName]"
}

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# CLOCK PORT BUFFERS
# The port's BUFx2 would drive the long wire to the tree's root, so a BUFx16f beside each clock pin takes it
foreach clock {clk ctl_clk} {
  set port [$block findBTerm $clock]
  lassign [center [$port getBBox]] x y
  insert_buffer -net [[$port getNet] getName] -buffer_cell BUFx16f_ASAP7_75t_SL \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu + 1.0}]] -buffer_name clkbuf_port_$clock
}
estimate_parasitics -placement

# LEAF BALANCE
# The tree builder leaves the leaves of dense regions behind the rest: at the first tree, the 1,000
# product registers of the estimate stage in the west half came 40 to 50 ps after the other registers,
# because their tree nets drive up to 18 leaf buffers each. Every leaf net whose mean sink arrival at the
# slow corner lies more than 30 ps before the latest is delayed, round by round, until none is. The target
# stays that of the tree as built, so that a leaf that overshoots cannot raise it. A BUFx4 in front of a
# leaf's sinks was too weak for 20 of them and added up to 80 ps (run r5), so the delay stands in front of
# the leaf's driver.
proc leaf_means {} {
  set sinks {}
  foreach pin [all_registers -clock clk -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    dict lappend sinks [[$iterm getNet] getName] $pin
  }
  set means {}
  dict for {net pins} $sinks {
    set total 0.0
    foreach pin $pins {
      set total [expr {$total + [pin_latency $pin slow]}]
    }
    dict set means $net [expr {$total / [llength $pins]}]
  }
  return $means
}

set means [leaf_means]
set target [tcl::mathfunc::max {*}[dict values $means]]

# Each early leaf or branch gets a BUFx2 in front of its driver, which then drives its net as before. A copy
# of the driver in front of the sinks, as in release 1.1, doubles the drive on the net: in run r22 the 100
# copies took 1.6 mW of workload power. A gate's own net still takes a BUFx12f in front of its sinks.
proc delay_driver {net name} {
  global block dbu
  set driver [[[$block findNet $net] getFirstOutput] getInst]
  lassign [$driver getLocation] x y
  set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  if {[is_buffer $driver]} {
    insert_buffer -load_pins [list [[$driver findITerm A] getName]] -buffer_cell BUFx2_ASAP7_75t_SL \
      -location $location -buffer_name $name -net_name ${name}_net
  } else {
    insert_buffer -net $net -buffer_cell BUFx12f_ASAP7_75t_SL -location $location -buffer_name $name
  }
}

# A whole early branch is delayed once at its top, where the delay keeps it within 5 ps of the target. In run
# r20 the ungated register tree came 30 ps or more before the accumulator's gated tree on 200 of 329 leaf
# nets.
set latest {}
set parent {}
dict for {net mean} $means {
  set name $net
  while {1} {
    if {![dict exists $latest $name] || [dict get $latest $name] < $mean} {
      dict set latest $name $mean
    }
    set driver [[[$block findNet $name] getFirstOutput] getInst]
    set input [$driver findITerm [expr {[is_buffer $driver] ? "A" : "CLK"}]]
    if {$input eq "NULL" || [$input getNet] eq "NULL" || [[$input getNet] getFirstOutput] eq "NULL"} break
    set above [[$input getNet] getName]
    dict set parent $name $above
    set name $above
  }
}
proc branch_depth {net} {
  global parent
  set depth 0
  while {[dict exists $parent $net]} {
    set net [dict get $parent $net]
    incr depth
  }
  return $depth
}
set order [lsort -command {apply {{a b} {expr {[branch_depth $a] - [branch_depth $b]}}}} [dict keys $latest]]
set delayed_branches {}
foreach net $order {
  set above $net
  set covered 0
  while {[dict exists $parent $above]} {
    set above [dict get $parent $above]
    if {[dict exists $delayed_branches $above]} {
      set covered 1
      break
    }
  }
  set mean [dict get $latest $net]
  if {$covered || $mean > $target - 30 || $mean + 20 > $target + 5} continue
  delay_driver $net clkbal_branch_[dict size $delayed_branches]
  dict set delayed_branches $net 1
}
puts "Branch balance: [dict size $delayed_branches] early branches delayed"
estimate_parasitics -placement

for {set round 0} {$round < 6} {incr round} {
  set means [leaf_means]
  set delayed 0
  dict for {net mean} $means {
    if {$mean > $target - 30} continue
    delay_driver $net clkbal_${round}_$delayed
    incr delayed
  }
  puts [format "Leaf balance round %d: %d of %d leaf nets delayed, latest leaf mean %.1f ps, target %.1f ps" \
    $round $delayed [dict size $means] [tcl::mathfunc::max {*}[dict values $means]] $target]
  if {!$delayed} break
  estimate_parasitics -placement
}

# CONTROL CLOCK INSERTION
# The crossings between clk and ctl_clk are timed as synchronous paths, so the smaller ctl_clk tree is
# delayed at its root until its mean arrival matches that of clk at the slow corner.
set delay_cell BUFx4_ASAP7_75t_L
set root_net [[[$block findBTerm ctl_clk] getNet] getName]
lassign [center [[$block findBTerm ctl_clk] getBBox]] x y
set root_location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu + 2.0}]]
set step 0.0
set count 0
while {$count < 40} {
  set means [clock_means slow]
  set behind [expr {[dict get $means clk] - [dict get $means ctl_clk]}]
  if {$count > 0} {
    set step [expr {$last - $behind}]
  }
  if {$behind < $step / 2} break
  insert_buffer -net $root_net -buffer_cell $delay_cell -location $root_location \
    -buffer_name clkdly_ctl_clk_$count
  estimate_parasitics -placement
  set last $behind
  incr count
}
puts "ctl_clk root delayed by $count $delay_cell, [format %.1f $behind] ps from the clk mean at the slow corner"

# PORT REGISTERS
# Registers that meet a port through logic only are held near their clock's mean arrival, which the port
# budgets count from. After the leaf balance a port register can only be early, and a leaf net whose port
# register comes more than 25 ps early at either corner gets a copy of its driver in front of all its
# sinks. A BUFx4 there gave 157 ps of clock slew on a leaf of 11 registers (run r5).
set port_registers {}
foreach pattern {smp_* det_* fill_* axil_*} {
  set inputs [get_ports -quiet $pattern -filter "direction == input"]
  set outputs [get_ports -quiet $pattern -filter "direction == output"]
  set pins {}
  if {[llength $inputs]} {
    set pins [concat $pins [get_fanout -from $inputs -endpoints_only -flat]]
  }
  if {[llength $outputs]} {
    set pins [concat $pins [get_fanin -to $outputs -startpoints_only -flat]]
  }
  foreach cell [get_cells -quiet -of_objects $pins] {
    set clock_pin [get_pins -quiet -of_objects $cell -filter "is_register_clock==1"]
    if {[llength $clock_pin]} {
      dict set port_registers [get_full_name $cell] [list $pattern [get_full_name $clock_pin]]
    }
  }
}

proc port_offsets {pin} {
  global corner_means
  set clock [get_full_name [lindex [get_property [get_pins $pin] clocks] 0]]
  set offsets {}
  foreach corner {slow fast} {
    lappend offsets [expr {[pin_latency [get_pins $pin] $corner] - [dict get $corner_means $corner $clock]}]
  }
  return [list $clock $offsets]
}

proc update_means {} {
  global corner_means
  set corner_means {}
  foreach corner {slow fast} {
    dict set corner_means $corner [clock_means $corner]
  }
}

update_means
set early_nets {}
dict for {cell entry} $port_registers {
  lassign $entry pattern pin
  lassign [port_offsets $pin] clock offsets
  if {min([lindex $offsets 0], [lindex $offsets 1]) < -25} {
    dict set early_nets [[[sta::sta_to_db_pin [get_pins $pin]] getNet] getName] 1
  }
}
set count 0
foreach net [dict keys $early_nets] {
  set driver [[[$block findNet $net] getFirstOutput] getInst]
  lassign [$driver getLocation] x y
  set master [expr {[is_buffer $driver] ? [[$driver getMaster] getName] : "BUFx12f_ASAP7_75t_SL"}]
  insert_buffer -net $net -buffer_cell $master \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name clkdly_port_$count
  incr count
}
puts "Port registers: [dict size $early_nets] leaf nets delayed by a copy of their driver"

# SCAN ORDER
# A stitch between two leaf nets sees the derates on the unshared part of their clock paths, up to 25 ps
# at the fast corner, and four in five of them missed the hold repair's 15 ps margin on trial l's tree
# (run r20). A stitch within a leaf has only SDFHx1's own margin, and one in six missed. Each chain
# therefore visits the flops of one leaf net at a time, the leaf nets in the order of their flops' mean
# place on the placement's chain and each leaf's flops in that order too, so the stitches stay short.
# Each chain keeps its flops, its ports, its clock and its buffers.
proc scan_next {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list port $bterm $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list flop $inst $iterm]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          foreach load [scan_next [$output getNet]] {
            lappend found [lreplace $load 2 2 $iterm]
          }
        }
      }
    }
  }
  return $found
}

proc trace_chain {chain} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  while {1} {
    set loads [scan_next $net]
    if {[llength $loads] != 1} {
      error "scan chain $chain forks or breaks after [llength $flops] flops"
    }
    lassign [lindex $loads 0] kind object entry
    if {$kind eq "port"} {
      set driver [[$object getNet] getFirstOutput]
      if {$driver ne "NULL" && [regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
        return [list $flops [[$driver getInst] findITerm A]]
      }
      return [list $flops $object]
    }
    lappend flops $object
    set net [[$object findITerm QN] getNet]
  }
}

set order [open $design_dir/reports/scan_chains_cts.txt w]
set cross_before 0
set cross_after 0
for {set chain 0} {$chain < 8} {incr chain} {
  lassign [trace_chain $chain] flops tail
  set head [[[lindex $flops 0] findITerm SI] getNet]
  set leaves {}
  set index 0
  foreach flop $flops {
    dict lappend leaves [[[$flop findITerm CLK] getNet] getName] [list $index $flop]
    incr index
  }
  set keyed {}
  dict for {leaf members} $leaves {
    set sum 0
    foreach member $members {
      incr sum [lindex $member 0]
    }
    lappend keyed [list [expr {double($sum) / [llength $members]}] $members]
  }
  set reordered {}
  foreach entry [lsort -real -index 0 $keyed] {
    foreach member [lindex $entry 1] {
      lappend reordered [lindex $member 1]
    }
  }
  foreach flops_list [list $flops $reordered] counter {cross_before cross_after} {
    set previous ""
    foreach flop $flops_list {
      set leaf [[$flop findITerm CLK] getNet]
      if {$previous ne "" && $leaf ne $previous} {
        incr $counter
      }
      set previous $leaf
    }
  }

  # Each flop's scan source is the net that fed its old successor's SI, its QN net or a buffer behind it,
  # so that a flop keeps the buffer that held its scan load off its own output. Each SI then moves to its
  # new predecessor's source, the first to the chain's head and the port's buffer to the last flop's source.
  set sources {}
  foreach flop $flops next [lrange $flops 1 end] {
    dict set sources $flop [expr {$next eq "" ? [$tail getNet] : [[$next findITerm SI] getNet]}]
  }
  set net $head
  foreach flop $reordered {
    set si [$flop findITerm SI]
    if {[$si getNet] ne $net} {
      $si disconnect
      $si connect $net
    }
    set net [dict get $sources $flop]
  }
  if {[$tail getNet] ne $net} {
    $tail disconnect
    $tail connect $net
  }

  # The chain is traced again and must give the new order
  lassign [trace_chain $chain] traced
  if {$traced ne $reordered} {
    error "scan chain $chain does not follow its new order after the stitches moved"
  }
  foreach flop $reordered {
    puts $order "$chain [string map {\\ {}} [$flop getName]]"
  }
}
close $order
puts "Scan order: stitches between leaf nets $cross_before before, $cross_after after"

# TIMING REPAIR
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The 15 ps of hold margin covers the move from estimated to extracted parasitics
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
repair_hold -hold_margin 15 -max_buffer_percent 40 -verbose
legalize
check_placement

# TRUNK RULE
# Clock nets that drive only buffers and clock gates get double width and spacing once the repair is done,
# which halves their resistance and coupling. Leaf nets keep the default rule, because their many short
# branches gain little and would crowd the register rows.
create_ndr -name clock_trunk \
  -width {M4 0.048 M5 0.048 M6 0.064 M7 0.064} \
  -spacing {M4 0.048 M5 0.048 M6 0.064 M7 0.064}
set trunk_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set loads 0
  set trunk 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    incr loads
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || !([string match BUF* [$master getName]] || [string match ICG* [$master getName]])} {
      set trunk 0
      break
    }
  }
  if {$trunk && $loads} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk_nets
  }
}
puts "Trunk rule on $trunk_nets clock nets"
estimate_parasitics -placement

write_db $design_dir/cts.odb

# REPORTS
set sram_clock_pins {}
foreach entry $sram_pins {
  lappend sram_clock_pins [get_pins [[lindex $entry 0] getName]]
}

set report [open $design_dir/reports/cts_clocks.rpt w]
puts $report "CLOCK ARRIVAL (ps, register and SRAM clock pins)"
puts $report [format "%-8s %-5s %6s %8s %8s %8s %8s %16s" clock corner sinks min mean max skew "SRAM min..max"]
foreach clock [names [all_clocks]] {
  set pins [names [all_registers -clock $clock -clock_pins]]
  foreach pin $sram_clock_pins {
    if {$clock in [names [get_property $pin clocks]] && [get_full_name $pin] ni $pins} {
      lappend pins [get_full_name $pin]
    }
  }
  set pins [get_pins $pins]
  foreach corner {slow fast} {
    set times {}
    set sram_times {}
    foreach pin $pins {
      set latency [pin_latency $pin $corner]
      if {$latency eq ""} continue
      lappend times $latency
      if {[get_full_name $pin] in [names $sram_clock_pins]} { lappend sram_times $latency }
    }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [mean_clock_arrival $clock $corner]
    set sram_range "-"
    if {[llength $sram_times]} {
      set sram_range [format "%.1f..%.1f" [tcl::mathfunc::min {*}$sram_times] [tcl::mathfunc::max {*}$sram_times]]
    }
    puts $report [format "%-8s %-5s %6d %8.1f %8.1f %8.1f %8.1f %16s" $clock $corner [llength $times] \
      $low $mean $high [expr {$high - $low}] $sram_range]
  }
}
close $report

set report [open $design_dir/reports/cts_port_registers.rpt w]
puts $report "PORT REGISTERS (ps from the mean arrival of their clock)"
puts $report [format "%-8s %-48s %-8s %10s %10s" port register clock slow fast]
update_means
set worst 0.0
set outside 0
dict for {cell entry} $port_registers {
  lassign $entry pattern pin
  lassign [port_offsets $pin] clock offsets
  set distance [expr {max(abs([lindex $offsets 0]), abs([lindex $offsets 1]))}]
  set worst [expr {max($worst, $distance)}]
  if {$distance > 30} {
    incr outside
  }
  puts $report [format "%-8s %-48s %-8s %10.1f %10.1f" $pattern $cell $clock {*}$offsets]
}
puts $report "largest distance from the mean arrival: [format %.1f $worst] ps, registers beyond 30 ps: $outside"
close $report

report_corner_slack $design_dir/reports/cts_timing.rpt
report_stage cts
