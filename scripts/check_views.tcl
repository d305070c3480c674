set design iti_canceller
set views_dir $::env(VIEWS_DIR)
set work_dir $::env(WORK_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $work_dir
set failures 0
set items 0

proc result {item passed detail} {
  global failures items
  incr items
  if {$passed} {
    puts "PASS $item: $detail"
  } else {
    puts "FAIL $item: $detail"
    incr failures
  }
}

# Runs a reader and fails the item on an error or on any warning, because a statement that a reader
# skips is a pin or an arc that the comparison below would not see
proc read_view {item path args} {
  if {![file exists $path]} {
    result $item 0 "$path does not exist"
    return 0
  }
  utl::redirectStringBegin
  set failed [catch {{*}$args $path} message]
  set log [utl::redirectStringEnd]
  set warnings [regexp -all -inline -line {^\[(?:WARNING|ERROR)[^\n]*} $log]
  if {$failed} {
    result $item 0 "$path not read: $message"
    return 0
  }
  result $item [expr {[llength $warnings] == 0}] "$path read with [llength $warnings] warnings [lrange $warnings 0 2]"
  return [expr {[llength $warnings] == 0}]
}

# {min|max rise|fall} -> ps of the clock-tree arcs on one pin of a view
proc tree_arcs {path clock} {
  set source [open $path]
  set text [read $source]
  close $source
  set start [string first "\n    pin(\"$clock\") \{" $text]
  if {$start < 0 || ![regexp -indices -start [expr {$start + 1}] {\n    \S} $text end]} {
    error "$path has no pin $clock"
  }
  set arcs {}
  foreach group [lrange [split [string map [list "timing() \{" \x01] [string range $text $start [lindex $end 0]]] \x01] 1 end] {
    if {![regexp {timing_type : (min|max)_clock_tree_path;} $group -> side]} continue
    if {![string match "*timing_sense : positive_unate;*" $group]} {
      error "$path has a $side clock-tree arc on $clock that is not positive unate"
    }
    foreach rf {rise fall} {
      if {[regexp [format {cell_%s\(scalar\) \{\s*values\("([-0-9.e]+)"\);} $rf] $group -> value]} {
        dict set arcs [list $side $rf] $value
      }
    }
  }
  return $arcs
}

proc first_line {path} {
  set file [open $path]
  gets $file line
  close $file
  return $line
}

# Bit names of a port, sorted
proc bits {name msb lsb} {
  if {$msb eq ""} {
    return [list $name]
  }
  set names {}
  set step [expr {$msb >= $lsb ? 1 : -1}]
  for {set bit $lsb} {$bit != $msb + $step} {incr bit $step} {
    lappend names "$name\[$bit\]"
  }
  return [lsort $names]
}

proc range_text {msb lsb} {
  return [expr {$msb eq "" ? "scalar" : "\[$msb:$lsb\]"}]
}

proc floorplan_edge {name} {
  global edges
  foreach {edge patterns} $edges {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $edge
      }
    }
  }
  return ""
}

proc inserted_pattern {name} {
  global inserted
  foreach pattern $inserted {
    if {[string match $pattern $name]} {
      return $pattern
    }
  }
  return ""
}

# Port patterns of every [[inserted]] entry, in the configuration and the files that it includes
set inserted_ports {
import pathlib, sys, tomllib
def entries(path):
    data = tomllib.loads(pathlib.Path(path).read_text())
    includes = data.get("include", [])
    for include in [includes] if isinstance(includes, str) else includes:
        yield from entries(include)
    yield from data.get("inserted", [])
for entry in entries(sys.argv[1]):
    for port in entry["ports"]:
        print(port)
}

# CLOCK ARRIVALS
# The arc check below runs this part in a session of its own for each corner, because a session with both
# corners mixes their clock latencies. Only the SDC's create_clock lines are read, so that neither the
# derates nor the port driver enter the arrivals, as they do not enter write_timing_model's arcs.
if {[info exists ::env(ARRIVAL_CORNER)]} {
  set corner $::env(ARRIVAL_CORNER)
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
  set process [dict get {slow SS fast FF} $corner]
  foreach vt {LVT RVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_${date}.lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  }
  read_liberty $lib_dir/fakeram_256x128.lib
  read_db $::env(FINAL_ODB)

  set source [open $::env(CHECK_SDC)]
  set lines [split [read $source] \n]
  close $source
  set clocks [lsearch -all -inline -glob $lines "create_clock *"]
  if {[llength $clocks] == 0} {
    error "$::env(CHECK_SDC) has no create_clock"
  }
  foreach line $clocks {
    eval $line
  }
  set_propagated_clock [all_clocks]
  read_spef [file rootname $::env(FINAL_ODB)]_$corner.spef

  sta::worst_slack_cmd max
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    if {[string match ICG* [[[sta::sta_to_db_inst [$pin instance]] getMaster] getName]]} continue
    set vertex [lindex [$pin vertices] 0]
    foreach rf {rise fall} {
      foreach side {min max} {
        set paths [$vertex path_iterator $rf $side]
        while {[$paths has_next]} {
          set path [$paths next]
          if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock mark]} continue
          if {$mark ne [dict get {rise ^ fall v} $rf]} continue
          set time [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time $rf]}]]
          set key [list $clock $side $rf]
          if {![dict exists $arrivals $key] || [tcl::mathfunc::$side $time [lindex [dict get $arrivals $key] 0]] != [lindex [dict get $arrivals $key] 0]} {
            dict set arrivals $key [list $time [get_full_name $pin]]
          }
        }
        $paths finish
      }
    }
  }
  dict for {key value} $arrivals {
    puts "ARRIVAL $key [join $value]"
  }
  exit
}

set rtl_ports {}
set inserted {}
set edges {}
set edge_layer {}
set lef_pins {}
set lib_ports {}
set lib_supplies {}

# A stop inside the check is a failed item, so that the verdict is always printed
if {[catch {

  # RTL TOP
  # Ports of the elaborated top, written by Yosys as an empty module. Every line of that file must be a
  # port, a wire, the module header or its end.
  set port_file $work_dir/rtl_ports.v
  file delete $port_file
  set lib_dir $platform/lib/NLDM
  set yosys_script [join [list \
    "read_liberty -lib $lib_dir/fakeram_256x128.lib" \
    "read_liberty -lib $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib" \
    "read_slang $::env(RTL_FILES) --top $design --no-implicit-memories" \
    "hierarchy -top $design" \
    "blackbox =$design" \
    "select =$design" \
    "write_verilog -noattr -blackboxes -selected $port_file"] "; "]
  if {[catch {exec env TMPDIR=/tmp yosys -q -l $work_dir/rtl_ports.log -p $yosys_script >& /dev/null} message]} {
    result rtl_read 0 "yosys failed on the RTL ($message), log in $work_dir/rtl_ports.log"
  } elseif {![file exists $port_file]} {
    result rtl_read 0 "yosys wrote no $port_file"
  } else {
    set source [open $port_file]
    set lines [split [string trimright [read $source] \n] \n]
    close $source
    set unparsed {}
    set modules 0
    foreach line $lines {
      if {[regexp {^  (input|output|inout) (?:\[(\d+):(\d+)\] )?(\w+);$} $line -> direction msb lsb name]} {
        dict set rtl_ports $name [list $direction $msb $lsb]
      } elseif {[regexp {^module (\w+)\(} $line -> module]} {
        incr modules
        if {$module ne $design} {
          lappend unparsed $line
        }
      } elseif {![regexp {^(  wire (\[\d+:\d+\] )?\w+;|, [\w, ]+(\);)?|endmodule|/\* Generated by Yosys .*\*/|)$} $line]} {
        lappend unparsed $line
      }
    }
    result rtl_read [expr {$modules == 1 && [llength $unparsed] == 0 && [dict size $rtl_ports] > 0}] \
      "[dict size $rtl_ports] ports of $design from [llength $::env(RTL_FILES)] files, [llength $unparsed] unparsed lines [lrange $unparsed 0 2]"
  }

  # INSERTED PORTS
  if {[catch {exec python3 -c $inserted_ports $::env(SIGNOFF_CONFIG)} output]} {
    result inserted_read 0 "$::env(SIGNOFF_CONFIG) not read: [lindex [split $output \n] end]"
  } else {
    set unparsed {}
    foreach line [split $output \n] {
      if {[regexp {^[\w*?\[\]]+$} $line]} {
        lappend inserted $line
      } else {
        lappend unparsed $line
      }
    }
    result inserted_read [expr {[llength $unparsed] == 0}] \
      "[llength $inserted] port patterns under \[\[inserted\]\] in $::env(SIGNOFF_CONFIG) ([join $inserted {, }]), [llength $unparsed] unparsed lines"
  }

  # FLOORPLAN
  # Edges from the pin constraints of the floorplan script, and layers from its place_pins
  set floorplan_tcl $::env(FLOORPLAN_TCL)
  if {[catch {open $floorplan_tcl} source]} {
    result floorplan_read 0 "$floorplan_tcl not read"
  } else {
    regsub -all {\\\n\s*} [read $source] { } text
    close $source
    set unparsed {}
    foreach line [split $text \n] {
      set line [string trim $line]
      if {[string match set_io_pin_constraint* $line]} {
        if {[regexp {^set_io_pin_constraint\s+-region\s+(left|right|top|bottom):.+\s+-pin_names\s+\[port_names \{([^\}]+)\}\]$} \
            $line -> edge patterns]} {
          lappend edges $edge $patterns
        } else {
          lappend unparsed $line
        }
      } elseif {[string match place_pins* $line]} {
        if {[regexp {^place_pins\s+-hor_layers\s+(M\d)\s+-ver_layers\s+(M\d)$} $line -> horizontal vertical]} {
          set edge_layer [dict create left $horizontal right $horizontal top $vertical bottom $vertical]
        } else {
          lappend unparsed $line
        }
      }
    }
    result floorplan_read [expr {[llength $edges] > 0 && [dict size $edge_layer] == 4 && [llength $unparsed] == 0}] \
      "[expr {[llength $edges] / 2}] pin constraints, place_pins layers [lsort -unique [dict values $edge_layer]], [llength $unparsed] unparsed lines [lrange $unparsed 0 1]"
  }

  # ABSTRACT
  set lef_path $views_dir/$design.lef
  read_view tech_lef $platform/lef/asap7_tech_1x_201209.lef read_lef -tech
  if {[read_view lef_read $lef_path read_lef -library]} {
    set master [[ord::get_db] findMaster $design]
    if {$master eq "NULL"} {
      result lef_macro 0 "no macro $design in $lef_path"
    } else {
      set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
      set width [$master getWidth]
      set height [$master getHeight]
      result lef_macro 1 [format "%s is %.3f x %.3f um, class %s" $design [expr {double($width) / $dbu}] \
        [expr {double($height) / $dbu}] [$master getType]]
      foreach mterm [$master getMTerms] {
        set sides {}
        set layers {}
        foreach mpin [$mterm getMPins] {
          foreach box [$mpin getGeometry] {
            dict set layers [[$box getTechLayer] getName] 1
            if {[$box xMin] == 0} { dict set sides left 1 }
            if {[$box xMax] == $width} { dict set sides right 1 }
            if {[$box yMin] == 0} { dict set sides bottom 1 }
            if {[$box yMax] == $height} { dict set sides top 1 }
          }
        }
        dict set lef_pins [$mterm getName] [list [string tolower [$mterm getIoType]] [$mterm getSigType] \
          [lsort [dict keys $sides]] [lsort [dict keys $layers]]]
      }

      # M1 to M7 carry the signals and are covered whole. M8 holds grid straps only.
      set covered {}
      set partial {}
      foreach box [$master getObstructions] {
        set layer [[$box getTechLayer] getName]
        if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height} {
          dict set covered $layer 1
        } else {
          dict set partial $layer 1
        }
      }
      set covered [lsort [dict keys $covered]]
      set partial [lsort [dict keys $partial]]
      result lef_obstructions [expr {$covered eq {M1 M2 M3 M4 M5 M6 M7} && $partial eq {M8}}] \
        "whole face on [join $covered { }], in part on [join $partial { }] (M1 to M7 whole, M8 straps)"
    }
  }

  # TIMING VIEWS
  foreach corner {slow fast} {
    set lib_path $views_dir/${design}_$corner.lib
    if {![read_view ${corner}_read $lib_path read_liberty]} continue
    set library [sta::find_liberty ${design}_$corner]
    set cell [expr {$library eq "NULL" ? "NULL" : [$library find_liberty_cell $design]}]
    if {$cell eq "NULL"} {
      result ${corner}_cell 0 "no cell $design in library ${design}_$corner"
      continue
    }
    dict set lib_ports $corner {}
    set ports [$cell liberty_port_iterator]
    while {[$ports has_next]} {
      set port [$ports next]
      if {[$port is_pwr_gnd]} {
        dict set lib_supplies $corner [$port name] 1
        continue
      }
      set msb ""
      set lsb ""
      if {[$port is_bus] && ![regexp {^\w+\[(\d+):(\d+)\]$} [$port bus_name] -> msb lsb]} {
        result ${corner}_bus 0 "bus [$port bus_name] has no range"
      }
      dict set lib_ports $corner [$port name] [list [sta::liberty_port_direction $port] $msb $lsb]
    }
    $ports finish

    # The tree's insertion delay is in the view as clock tree path arcs on each clock pin
    foreach clock {clk ctl_clk} {
      set roles {}
      foreach arc_set [$cell timing_arc_sets] {
        if {[[$arc_set to] name] eq $clock && [string match "* clock tree path" [$arc_set role]]} {
          lappend roles [$arc_set role]
        }
      }
      set roles [lsort -unique $roles]
      result ${corner}_insertion_$clock [expr {"min clock tree path" in $roles && "max clock tree path" in $roles}] \
        "arcs on $clock: [join $roles {, }]"
    }

    # Each clock-tree arc lies within 5 ps of the arrival at the register and SRAM clock pins of the final
    # database at the view's corner: the min arc at the earliest arrival of the min analysis, the max arc at
    # the latest of the max analysis, as a top times them
    set tolerance 5.0
    if {[catch {exec env ARRIVAL_CORNER=$corner openroad -no_splash -no_init -exit -threads $::env(ARRIVAL_THREADS) \
        [info script] 2>@1} output]} {
      result ${corner}_arrivals 0 "arrival session on $::env(FINAL_ODB) failed: [join [lrange [split $output \n] end-3 end] { / }]"
      continue
    }
    set arrivals {}
    foreach line [split $output \n] {
      if {[regexp {^ARRIVAL (\S+) (min|max) (rise|fall) ([-0-9.e]+) (\S+)$} $line -> clock side rf time pin]} {
        dict set arrivals [list $clock $side $rf] [list $time $pin]
      }
    }
    foreach clock {clk ctl_clk} {
      if {[catch {tree_arcs $lib_path $clock} arcs]} {
        result ${corner}_tree_$clock 0 $arcs
        continue
      }
      set problems {}
      set notes {}
      foreach side {min max} {
        foreach rf {rise fall} {
          set key [list $side $rf]
          set sink [expr {$side eq "min" ? "earliest" : "latest"}]
          if {![dict exists $arcs $key]} {
            lappend problems "no $side $rf arc"
          } elseif {![dict exists $arrivals [list $clock $side $rf]]} {
            lappend problems "no $rf arrival of $clock at a register or SRAM clock pin"
          } else {
            lassign [dict get $arrivals [list $clock $side $rf]] time pin
            set arc [dict get $arcs $key]
            lappend notes [format "%s %s %.1f against %.1f" $side $rf $arc $time]
            if {abs($arc - $time) > $tolerance} {
              lappend problems [format "%s %s arc %.1f ps against the %s sink arrival %.1f ps at %s (%.1f ps off, limit %.0f ps)" \
                $side $rf $arc $sink $time $pin [expr {abs($arc - $time)}] $tolerance]
            }
          }
        }
      }
      set detail "arcs [join $notes {, }] ps at the register and SRAM clock pins of $::env(FINAL_ODB)"
      if {[llength $problems]} {
        set detail [join $problems {; }]
      }
      result ${corner}_tree_$clock [expr {[llength $problems] == 0}] $detail
    }
  }

  # HEADERS
  foreach {item path pattern} [list lef_header $lef_path {^# Generated by make handoff } \
      slow_header $views_dir/${design}_slow.lib {^/\* Generated by make handoff .*\*/$} \
      fast_header $views_dir/${design}_fast.lib {^/\* Generated by make handoff .*\*/$}] {
    if {[file exists $path]} {
      set line [first_line $path]
      result $item [regexp $pattern $line] "first line '$line'"
    }
  }

  # PORTS
  # Each RTL port against the abstract's pins and both timing views, with its edge and layer from the floorplan
  set seen_lef {}
  set seen_lib {}
  dict for {name port} $rtl_ports {
    lassign $port direction msb lsb
    set problems {}
    set notes {}

    set pins [bits $name $msb $lsb]
    set missing {}
    set directions {}
    set sides {}
    set layers {}
    foreach pin $pins {
      if {![dict exists $lef_pins $pin]} {
        lappend missing $pin
        continue
      }
      dict set seen_lef $pin 1
      lassign [dict get $lef_pins $pin] pin_direction use pin_sides pin_layers
      dict set directions $pin_direction 1
      foreach side $pin_sides { dict set sides $side 1 }
      foreach layer $pin_layers { dict set layers $layer 1 }
      if {$use ni {SIGNAL CLOCK}} {
        lappend problems "$pin is $use"
      }
    }
    if {[llength $missing]} {
      lappend problems "lef misses [llength $missing] of [llength $pins] pins ([join [lrange $missing 0 3] {, }])"
    }
    set directions [dict keys $directions]
    if {[llength $directions] && $directions ne $direction} {
      lappend problems "lef direction [join $directions /]"
    }
    set edge [floorplan_edge $name]
    set sides [lsort [dict keys $sides]]
    set layers [lsort [dict keys $layers]]
    if {$edge eq ""} {
      lappend problems "no pin constraint in the floorplan"
    } elseif {[llength $missing] < [llength $pins]} {
      set layer [dict get $edge_layer $edge]
      if {$sides ne $edge || $layers ne $layer} {
        lappend problems "lef pins on $sides $layers, floorplan $edge $layer"
      }
    }
    lappend notes "lef [expr {[llength $pins] - [llength $missing]}] pins $sides $layers"

    foreach corner {slow fast} {
      if {![dict exists $lib_ports $corner $name]} {
        lappend problems "$corner has no port $name"
        continue
      }
      dict set seen_lib $corner $name 1
      lassign [dict get $lib_ports $corner $name] lib_direction lib_msb lib_lsb
      if {$lib_direction ne $direction} {
        lappend problems "$corner direction $lib_direction"
      }
      if {$lib_msb ne $msb || $lib_lsb ne $lsb} {
        lappend problems "$corner range [range_text $lib_msb $lib_lsb]"
      }
      lappend notes "$corner $lib_direction [range_text $lib_msb $lib_lsb]"
    }

    if {[set pattern [inserted_pattern $name]] ne ""} {
      lappend notes "inserted ($pattern) and declared in the RTL"
    }
    set detail "$direction [range_text $msb $lsb] in the RTL, edge $edge; [join $notes {; }]"
    if {[llength $problems]} {
      append detail "; [join $problems {; }]"
    }
    result "port $name" [expr {[llength $problems] == 0}] $detail
  }

  # INSERTED PORTS IN THE VIEWS
  # Each pattern names ports that every view has, whether or not the RTL declares them
  foreach pattern $inserted {
    set counts [list lef [llength [lsearch -all -glob [dict keys $lef_pins] $pattern]]]
    foreach corner {slow fast} {
      set names {}
      if {[dict exists $lib_ports $corner]} {
        set names [lsearch -all -glob [dict keys [dict get $lib_ports $corner]] $pattern]
      }
      lappend counts $corner [llength $names]
    }
    set rtl_names [lsearch -all -inline -glob [dict keys $rtl_ports] $pattern]
    result "inserted $pattern" [expr {[lsearch -exact [dict values $counts] 0] < 0}] \
      "lef [dict get $counts lef] pins, slow [dict get $counts slow] and fast [dict get $counts fast] ports, RTL ports [join $rtl_names { }]"
  }

  # EXTRA PINS
  # A pin of a view that the RTL lacks must be a supply or an inserted port
  set lef_supplies {}
  dict for {pin properties} $lef_pins {
    lassign $properties pin_direction use pin_sides pin_layers
    if {$use in {POWER GROUND}} {
      dict set lef_supplies $pin [list $use $pin_layers]
      continue
    }
    if {[dict exists $seen_lef $pin]} continue
    regsub {\[\d+\]$} $pin {} base
    set pattern [inserted_pattern $base]
    result "extra lef $pin" [expr {$pattern ne ""}] \
      [expr {$pattern ne "" ? "inserted by the flow ($pattern), $pin_direction on $pin_sides $pin_layers" : "not a port of the RTL"}]
  }
  dict for {corner ports} $lib_ports {
    dict for {name properties} $ports {
      if {[dict exists $seen_lib $corner $name]} continue
      set pattern [inserted_pattern $name]
      result "extra $corner $name" [expr {$pattern ne ""}] \
        [expr {$pattern ne "" ? "inserted by the flow ($pattern)" : "not a port of the RTL"}]
    }
  }

  # SUPPLY PINS
  # On M9 in the abstract, and pg_pin groups in both timing views
  foreach {name use} {VDD POWER VSS GROUND} {
    set problems {}
    if {[dict exists $lef_supplies $name]} {
      lassign [dict get $lef_supplies $name] pin_use pin_layers
      dict unset lef_supplies $name
      if {$pin_use ne $use || $pin_layers ne "M9"} {
        lappend problems "lef $pin_use on $pin_layers"
      }
    } else {
      lappend problems "no pin $name in the abstract"
    }
    foreach corner {slow fast} {
      if {[dict exists $lib_supplies $corner $name]} {
        dict unset lib_supplies $corner $name
      } else {
        lappend problems "no pg_pin $name in $corner"
      }
    }
    result "supply $name" [expr {[llength $problems] == 0}] \
      "$use on M9 in the abstract, pg_pin in slow and fast[expr {[llength $problems] ? "; [join $problems {; }]" : ""}]"
  }
  foreach {name properties} $lef_supplies {
    result "supply $name" 0 "[lindex $properties 0] pin of the abstract that the block does not have"
  }
  foreach {corner names} $lib_supplies {
    foreach name [dict keys $names] {
      result "supply $name" 0 "pg_pin of $corner that the block does not have"
    }
  }

} message]} {
  result check_views 0 "stopped: $message"
}

puts "check_views: $items items, $failures failed"
if {$failures} {
  puts FAIL
  exit 1
}
puts PASS
