# SETTINGS
set build $::env(BUILD)
set report_path $::env(REPORT)
set activity_path $::env(ACTIVITY)
set full [expr {[info exists ::env(FULL)] && $::env(FULL)}]
file delete $report_path
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc is_buffer {master} {
  return [regexp {^(BUF|INV|HB)} $master]
}

# STAGES
# The account runs on the longest unbroken run of stage databases. A later database beyond a gap, or one
# older than the stage before it, belongs to another run and stops the account. A minute of slack lets a
# copied build folder pass, whose files carry the times of the copy.
set stages {place cts global_route route eco_1 eco_2 eco_3 eco_4 eco_5 final}
set present {}
set gap ""
foreach stage $stages {
  set path $build/$stage.odb
  if {![file exists $path]} {
    if {$gap eq ""} {
      set gap $stage
    }
    continue
  }
  if {$gap ne ""} {
    error "$path exists but $build/$gap.odb does not"
  }
  lappend present $stage
}
if {![llength $present]} {
  error "no stage database in $build"
}
if {$full && [llength $present] < [llength $stages]} {
  error "the full account needs every stage, and $build/$gap.odb is missing"
}
set previous [file mtime $build/synth.v]
foreach stage $present {
  set time [file mtime $build/$stage.odb]
  if {$time < $previous - 60} {
    error "$build/$stage.odb is older than the stage before it"
  }
  set previous $time
}
set last [lindex $present end]

# SYNTHESIZED NAMES
set synthesized {}
set handle [open $build/synth.v]
while {[gets $handle line] >= 0} {
  if {[regexp {^\s+([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_]\S*)\s*\($} $line -> master name] && $master ne "module"} {
    dict set synthesized [plain [string trimleft $name \\]] 1
  }
}
close $handle
if {![dict size $synthesized]} {
  error "$build/synth.v lists no cell"
}

# NAMES OF EACH STAGE
set names {}
foreach stage [lrange $present 0 end-1] {
  set db [odb::dbDatabase_create]
  odb::read_db $db $build/$stage.odb
  set stage_names {}
  foreach inst [[[$db getChip] getBlock] getInsts] {
    dict set stage_names [plain [$inst getName]] 1
  }
  dict set names $stage $stage_names
  odb::dbDatabase_destroy $db
}

# LIBRARIES OF THE TYPICAL CORNER
source $platform/liberty_suppressions.tcl
foreach vt {LVT RVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_${date}.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x128.lib

# LAST DATABASE
read_db $build/$last.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stage_names {}
foreach inst [$block getInsts] {
  dict set stage_names [plain [$inst getName]] 1
}
dict set names $last $stage_names

# ORIGIN
# A cell's step is the first database from which its name is present in every later one, so a cell that
# is resized later keeps its origin. A name that disappears and comes back was taken again by a later
# step and counts from its return.
set buffers {}
set cells 0
set reused 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER)} [$master getName]]} continue
  incr cells
  if {![is_buffer [$master getName]]} continue
  set name [plain [$inst getName]]
  set origin ""
  for {set index [expr {[llength $present] - 1}]} {$index >= 0} {incr index -1} {
    if {![dict exists $names [lindex $present $index] $name]} break
    set origin [lindex $present $index]
  }
  if {$index < 0 && [dict exists $synthesized $name]} {
    set origin synthesis
  }
  for {} {$index >= 0} {incr index -1} {
    if {[dict exists $names [lindex $present $index] $name] || ($index == 0 && [dict exists $synthesized $name])} {
      incr reused
      break
    }
  }
  lappend buffers [list $inst $name $origin]
}

# CLASSES
# Each step's rules, first match wins. A buffer that no rule of its step takes stops the account. The
# resizer's first cell of a kind can carry the bare prefix (split), so the number is optional.
set repair_names {^(wire|load_slew|max_length|max_cap|fanout|buffer)[0-9]*$}
set setup_names {^(rebuffer|split|clone)[0-9]*$}
set rules {
  synthesis {
    {^.*$ synthesis}
  }
  place {
    {^gain[0-9]*$ {fanout trees before placement}}
    {^place[0-9]*$ {timing-driven placement repair}}
    {^rdbuf_[0-9]+$ {SRAM read buffers}}
    {^(input|output)[0-9]*$ {port buffers}}
    {REPAIR {design repair}}
    {SETUP {setup repair}}
  }
  cts {
    {^clkbuf_sram_ {clock tree: SRAM clock buffers}}
    {^clkbuf_port_ {clock tree: clock port buffers}}
    {^clkgate_ {clock tree: clock gate drivers}}
    {^clkbal_[0-9]+_[0-9]+$ {clock tree: leaf balance}}
    {^clkbal_branch_[0-9]+$ {clock tree: branch balance}}
    {^clkdly_ctl_clk_[0-9]+$ {clock tree: ctl_clk root delay}}
    {^clkdly_port_[0-9]+$ {clock tree: port register delay}}
    {^(clkbuf_|clkload|delaybuf_) {clock tree: tree builder}}
    {^wire[0-9]*$ {clock tree: clock net repair}}
    {^hold[0-9]*$ HOLD}
    {SETUP {setup repair}}
    {^load_slew[0-9]*$ {setup repair}}
  }
  global_route {
    {^hold[0-9]*$ HOLD}
    {REPAIR {design repair}}
    {SETUP {setup repair}}
  }
  eco_1 {
    {^hold[0-9]*$ HOLD}
    {REPAIR {slew repair}}
  }
  eco_2 {
    {^hold[0-9]*$ HOLD}
    {REPAIR {slew repair}}
  }
  eco_3 {
    {^hold[0-9]*$ HOLD}
    {REPAIR {slew repair}}
  }
  eco_4 {
    {^hold[0-9]*$ HOLD}
    {REPAIR {slew repair}}
  }
  eco_5 {
    {^hold[0-9]*$ HOLD}
    {REPAIR {slew repair}}
  }
}
set rules [string map [list REPAIR $repair_names SETUP $setup_names] $rules]
set step_names {synthesis synthesis place placement cts {clock tree} global_route {global route}
  route {detailed route} eco_1 {ECO round 1} eco_2 {ECO round 2} eco_3 {ECO round 3} eco_4 {ECO round 4}
  eco_5 {ECO round 5} final finish}

set classified {}
set unclassified {}
foreach entry $buffers {
  lassign $entry inst name origin
  set class ""
  if {$origin ne "" && [dict exists $rules $origin]} {
    foreach rule [dict get $rules $origin] {
      if {[regexp [lindex $rule 0] $name]} {
        set class [lindex $rule 1]
        break
      }
    }
  }
  if {$class eq ""} {
    lappend unclassified "$name ([[$inst getMaster] getName], [expr {$origin eq "" ? "in no stage" : "new in $origin"}])"
    continue
  }
  lappend classified [list $inst $origin $class]
}
if {[llength $unclassified]} {
  puts "Buffers and inverters without a class: [llength $unclassified]"
  foreach line [lrange $unclassified 0 19] {
    puts "  $line"
  }
  error "[llength $unclassified] buffers and inverters of $last.odb fall in no class"
}

# CONSTRAINTS AND PARASITICS
set scan_en_free 1
set ::clock_tree_built [expr {$last ne "place"}]
read_sdc constraints/func.sdc
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set routed [expr {[lsearch $stages $last] >= [lsearch $stages route]}]
if {$routed} {
  # The flow extracts both corners with the same rules, so the slow corner's file serves
  set spef $build/${last}_slow.spef
  if {![file exists $spef]} {
    error "$last.odb is routed and $spef is missing"
  }
  read_spef $spef
  set parasitics "extracted ($last\_slow.spef)"
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# HOLD PATH CLASSES
# A hold buffer takes the class of the worst hold path through its output. A port has no instance part in
# its name.
proc hold_class {inst} {
  set output [lindex [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] 0]
  set path [lindex [find_timing_paths -through $output -path_delay min -group_path_count 1] 0]
  if {$path eq ""} {
    return "unconstrained"
  }
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set end_name [get_full_name $end]
  if {[string match */SI $end_name] || [string match scan_out* $end_name]} {
    return "scan stitching"
  }
  set port 0
  foreach pin [list $start $end] {
    if {[string first / [get_full_name $pin]] < 0} {
      set port 1
    } elseif {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
      return "SRAM pins"
    }
  }
  return [expr {$port ? "port paths" : "register to register"}]
}

for {set index 0} {$index < [llength $classified]} {incr index} {
  lassign [lindex $classified $index] inst origin class
  if {$class eq "HOLD"} {
    lset classified $index 2 "hold repair: [hold_class $inst]"
  }
}

# WORKLOAD ACTIVITY
# Registers, clock gates, SRAM outputs and input ports take the toggles and duty of the RTL run, and every
# net that keeps its name from synthesis those of the gate-level run. A net that the flow added behind a
# buffer gets its activity from OpenSTA's propagation, which passes a buffer unchanged.
set handle [open $activity_path]
if {![regexp {^duration_ns ([0-9.]+)$} [gets $handle] -> duration]} {
  error "$activity_path has no duration line"
}
set activity {}
while {[gets $handle line] >= 0} {
  if {[llength $line] != 3} {
    error "$activity_path: cannot read '$line'"
  }
  dict set activity [lindex $line 0] [lrange $line 1 2]
}
close $handle

# The SDC's time unit is the library's picosecond, which the read-back below confirms
set period [tcl::mathfunc::min {*}[lmap clock [all_clocks] {get_property $clock period}]]
set annotated {}
set sources {}
proc annotate {pin duty toggles source} {
  global duration period annotated sources
  set pin_name [get_full_name $pin]
  if {[dict exists $annotated $pin_name]} return
  set_power_activity -pins $pin -activity [expr {double($toggles) / $duration * $period / 1e3}] -duty $duty
  dict set annotated $pin_name $source
  dict incr sources $source
}

# OpenSTA seeds activity only at the inputs and at register outputs, and never reaches an SRAM's read data
# across its clock arcs, so the read data would carry no activity. Each read data pin is therefore cut
# from its net in this session, and an input port of its own drives the net with the pin's activity.
set read_ports 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} continue
    set key [plain [$inst getName]].[[$iterm getMTerm] getName]
    if {![dict exists $activity $key]} {
      error "SRAM output $key has no activity"
    }
    $iterm disconnect
    set port_name account_read_$read_ports
    [odb::dbBTerm_create $net $port_name] setIoType INPUT
    dict set activity $port_name [dict get $activity $key]
    incr read_ports
  }
}

foreach port [get_ports -filter "direction == input"] {
  set name [plain [get_full_name $port]]
  if {[llength [get_clocks -quiet $name]] || ![dict exists $activity $name]} continue
  lassign [dict get $activity $name] duty toggles
  set_power_activity -input_ports $port -activity [expr {double($toggles) / $duration * $period / 1e3}] -duty $duty
  dict incr sources [expr {[string match account_read_* $name] ? "SRAM outputs" : "input ports"}]
}

set missing {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [plain [$inst getName]]
  if {[regexp {^(DFF|SDF)} $master]} {
    regsub {\$.*$} $name {} register
    if {![dict exists $activity $register]} {
      lappend missing $name
      continue
    }
    lassign [dict get $activity $register] duty toggles
    foreach {pin inverted} {QN 1 Q 0} {
      set sta_pin [sta::find_pin [$inst getName]/$pin]
      if {$sta_pin ne "NULL" && $sta_pin ne ""} {
        annotate $sta_pin [expr {$inverted ? 1.0 - $duty : $duty}] $toggles registers
      }
    }
  } elseif {[string match ICG* $master]} {
    if {![dict exists $activity $name.GCLK]} {
      lappend missing $name
      continue
    }
    annotate [sta::find_pin [$inst getName]/GCLK] {*}[dict get $activity $name.GCLK] "clock gates"
  }

}
if {[llength $missing]} {
  error "[llength $missing] registers, clock gates or SRAM outputs have no activity, first [lindex $missing 0]"
}

foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set name [plain [$net getName]]
  if {![dict exists $activity $name]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set pin [sta::find_pin [[$driver getInst] getName]/[[$driver getMTerm] getName]]
  annotate $pin {*}[dict get $activity $name] "netlist nets"
}

# A register's density, read back, checks the units of the activity
set register [lindex [all_registers -cells] 0]
set pin [lindex [get_pins -of_objects $register -filter "direction == output"] 0]
regsub {\$.*$} [plain [get_full_name $register]] {} key
set expected [expr {[lindex [dict get $activity $key] 1] / $duration * 1e9}]
set density [lindex [get_property $pin activity] 0]
if {abs($density - $expected) > 0.01 * $expected + 1.0} {
  error "activity read back as $density per second on [get_full_name $pin], against $expected"
}

# Origin of the activity into each buffer, taken at the first driver before it that is no buffer or
# inverter, since the activity passes a buffer unchanged
proc source_origin {net} {
  for {set depth 0} {$depth < 1000} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set bterms [$net getBTerms]
      if {![llength $bterms]} {
        return undriven
      }
      return [lindex [get_property [sta::find_pin [[lindex $bterms 0] getName]] activity] 2]
    }
    set inst [$driver getInst]
    if {![is_buffer [[$inst getMaster] getName]]} {
      return [lindex [get_property [sta::find_pin [$inst getName]/[[$driver getMTerm] getName]] activity] 2]
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  error "no driver found before [$net getName] within 1000 buffers"
}

set source_origins {}
foreach entry $classified {
  set inst [lindex $entry 0]
  set origin undriven
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set origin [source_origin [$iterm getNet]]
    }
  }
  dict set source_origins $inst $origin
}

# An annotated pin that the propagation never reaches keeps no activity
set unreached {}
dict for {pin_name source} $annotated {
  if {[lindex [get_property [sta::find_pin $pin_name] activity] 2] ne "user"} {
    dict incr unreached $source
  }
}

# POWER BY CLASS
set scene [sta::cmd_scene]
set rows {}
set total_count 0
set total_area 0.0
set total_power 0.0
set origin_power {}
set origin_count {}
foreach entry $classified {
  lassign $entry inst origin class
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set power [lindex [sta::instance_power [sta::find_instance [$inst getName]] $scene] 3]
  set origin_key [dict get $source_origins $inst]
  dict set origin_power $origin_key [expr {([dict exists $origin_power $origin_key] ? [dict get $origin_power $origin_key] : 0.0) + $power}]
  dict incr origin_count $origin_key
  set key [list $class $origin]
  if {![dict exists $rows $key]} {
    dict set rows $key {0 0.0 0.0}
  }
  lassign [dict get $rows $key] count sum_area sum_power
  dict set rows $key [list [incr count] [expr {$sum_area + $area}] [expr {$sum_power + $power}]]
  incr total_count
  set total_area [expr {$total_area + $area}]
  set total_power [expr {$total_power + $power}]
}
set design_power [lindex [sta::design_power $scene] 3]

# Every buffer and inverter of the database is counted exactly once
set database_count 0
foreach inst [$block getInsts] {
  if {[is_buffer [[$inst getMaster] getName]]} {
    incr database_count
  }
}
if {$total_count != $database_count} {
  error "the classes hold $total_count buffers and inverters, the database $database_count"
}

# REPORT
set step_order [concat synthesis $stages]
set report [open $report_path w]
puts $report "BUFFERS AND INVERTERS BY ORIGIN ($build/$last.odb)"
puts $report [format "%-44s %-14s %7s %10s %10s %8s %8s" class step count "area um2" "power mW" "cells %" "buffers %"]
set ordered {}
dict for {key values} $rows {
  lappend ordered [list [lsearch $step_order [lindex $key 1]] [lindex $key 0] $key]
}
foreach item [lsort -integer -index 0 [lsort -index 1 $ordered]] {
  set key [lindex $item 2]
  lassign $key class origin
  lassign [dict get $rows $key] count area power
  puts $report [format "%-44s %-14s %7d %10.2f %10.3f %8.2f %8.2f" $class [dict get $step_names $origin] $count \
    $area [expr {$power * 1e3}] [expr {100.0 * $count / $cells}] [expr {100.0 * $count / $total_count}]]
}
puts $report [format "%-44s %-14s %7d %10.2f %10.3f %8.2f %8.2f" total "" $total_count $total_area \
  [expr {$total_power * 1e3}] [expr {100.0 * $total_count / $cells}] 100.0]

puts $report "\nBY STEP"
puts $report [format "%-14s %7s %10s %10s" step count "area um2" "power mW"]
foreach origin $step_order {
  set count 0
  set area 0.0
  set power 0.0
  dict for {key values} $rows {
    if {[lindex $key 1] ne $origin} continue
    incr count [lindex $values 0]
    set area [expr {$area + [lindex $values 1]}]
    set power [expr {$power + [lindex $values 2]}]
  }
  if {$count} {
    puts $report [format "%-14s %7d %10.2f %10.3f" [dict get $step_names $origin] $count $area [expr {$power * 1e3}]]
  }
}

puts $report "\nDATABASE"
puts $report "stages read: [join [concat synth.v [lmap stage $present {format %s.odb $stage}]] {, }]"
puts $report "standard cells $cells, buffers and inverters $database_count, in the classes $total_count"
puts $report "names that left and came back in a later stage: $reused"

puts $report "\nPOWER"
puts $report "typical corner (TT libraries), parasitics $parasitics, each SRAM with its Liberty view alone"
puts $report [format "design %.3f mW, buffers and inverters %.3f mW (%.1f%%)" [expr {$design_power * 1e3}] \
  [expr {$total_power * 1e3}] [expr {100.0 * $total_power / $design_power}]]
puts $report [format "workload activity: %.1f ns of the bench's workload run, annotated pins by source: %s" $duration \
  [join [lmap {source count} $sources {format "%s %d" $source $count}] {, }]]
puts $report "annotated pins that the propagation leaves without activity: [expr {[dict size $unreached] ? [join [lmap {source count} $unreached {format "%s %d" $source $count}] {, }] : 0}]"
puts $report "activity into buffers and inverters, by its origin at the first driver that is no buffer or inverter:"
set origin_names {user {workload run} clock {clock (SDC)} propagated {estimated by propagation} input {default input}
  constant constant unknown none undriven undriven}
dict for {origin count} $origin_count {
  set label [expr {[dict exists $origin_names $origin] ? [dict get $origin_names $origin] : $origin}]
  puts $report [format "  %-26s %6d cells %10.3f mW" $label $count [expr {[dict get $origin_power $origin] * 1e3}]]
}
close $report
puts "Buffer account of $last.odb: $total_count buffers and inverters of $cells cells, report in $report_path"
