set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set corner $::env(CORNER)
set clocks {clk ctl_clk}

proc load_session {sdc} {
  global platform lib_dir corner
  source $platform/liberty_suppressions.tcl
  set process [dict get {slow SS fast FF} $corner]
  foreach vt {LVT RVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_${date}.lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  }
  read_liberty $lib_dir/fakeram_256x128.lib
  read_db $::env(ODB)

  set ::scan_en_free 1
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  # Without a SPEF, the placement estimate with clock wires on M5, as in the flow
  if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
  } else {
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
}

# Clock pins of every register, SRAM and clock gate, and the loads of each clock port's net, with a class
proc sink_pins {} {
  global clocks
  set sinks {}
  foreach pin [all_registers -clock_pins] {
    set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
    set class register
    if {[$master isBlock]} {
      set class sram
    } elseif {[string match ICG* [$master getName]]} {
      set class icg
    }
    lappend sinks $pin $class
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend sinks [get_pins [$inst getName]/CLK] icg
    }
  }
  foreach clock $clocks {
    foreach iterm [[[[ord::get_db_block] findBTerm $clock] getNet] getITerms] {
      lappend sinks [get_pins [$iterm getName]] port
    }
  }
  return $sinks
}

# {clock class rise|fall early|late earliest|latest} -> {ps pin}, over the paths of one source edge that
# reach the pin with the same transition. Early is the min analysis, late the max.
proc extremes {sinks} {
  sta::worst_slack_cmd max
  set found {}
  foreach {pin class} $sinks {
    set vertex [lindex [$pin vertices] 0]
    foreach rf {rise fall} {
      foreach {side analysis} {min early max late} {
        set paths [$vertex path_iterator $rf $side]
        while {[$paths has_next]} {
          set path [$paths next]
          if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock mark]} continue
          if {$mark ne [dict get {rise ^ fall v} $rf]} continue
          set time [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time $rf]}]]
          foreach {which compare} {earliest min latest max} {
            set key [list $clock $class $rf $analysis $which]
            if {![dict exists $found $key] || [tcl::mathfunc::$compare $time [lindex [dict get $found $key] 0]] != [lindex [dict get $found $key] 0]} {
              dict set found $key [list $time [get_full_name $pin]]
            }
          }
        }
        $paths finish
      }
    }
  }
  return $found
}

# {min|max rise|fall} -> ps of the positive-unate clock-tree arcs on one pin of a written view
proc view_arcs {path clock} {
  set file [open $path]
  set text [read $file]
  close $file
  set start [string first "\n    pin(\"$clock\") \{" $text]
  if {$start < 0 || ![regexp -indices -start [expr {$start + 1}] {\n    \S} $text end]} {
    error "$path has no pin $clock"
  }
  set arcs {}
  foreach group [lrange [split [string map [list "timing() \{" \x01] [string range $text $start [lindex $end 0]]] \x01] 1 end] {
    if {![regexp {timing_type : (min|max)_clock_tree_path;} $group -> side]} continue
    if {![string match "*timing_sense : positive_unate;*" $group]} {
      error "$path: a $side clock-tree arc of $clock is not positive unate"
    }
    foreach rf {rise fall} {
      if {[regexp [format {cell_%s\(scalar\) \{\s*values\("([-0-9.e]+)"\);} $rf] $group -> value]} {
        dict set arcs [list $side $rf] $value
      }
    }
  }
  return $arcs
}

proc measure {label} {
  set found {}
  set sinks [sink_pins]
  dict for {key value} [extremes $sinks] {
    dict set found [list $label {*}$key] $value
  }
  unset_timing_derate
  dict for {key value} [extremes $sinks] {
    dict set found [list "$label, no derates" {*}$key] $value
  }
  return $found
}

# SESSION WITH THE DRIVING CELL
# A session of its own, because set_driving_cell can't be undone. It also writes the SDC of the view
# session, the same SDC without set_driving_cell, as flow/handoff_sdc.tcl does.
if {[info exists ::env(VIEW_ARCS_SDC)]} {
  load_session $::env(SDC)
  write_sdc -no_timestamp $::env(VIEW_ARCS_SDC)
  set file [open $::env(VIEW_ARCS_SDC)]
  set lines [split [read $file] \n]
  close $file
  set kept [lsearch -all -inline -not -glob $lines set_driving_cell*]
  if {[llength $kept] == [llength $lines]} {
    error "$::env(SDC) has no set_driving_cell"
  }
  set file [open $::env(VIEW_ARCS_SDC) w]
  puts -nonewline $file [join $kept \n]
  close $file
  foreach clock $clocks {
    puts [format "SLEW %s %.1f" $clock [get_property [sta::get_port_pin [get_ports $clock]] slew_max_rise]]
  }
  dict for {key value} [measure "driving cell"] {
    puts "ROW [list $key $value]"
  }
  exit
}

# VIEW SESSION
# The same steps as flow/timing_model.tcl, then the arrivals of the same session
set work [file tempfile temp_path]
close $work
file delete $temp_path
file mkdir $temp_path
set view_sdc $temp_path/views.sdc
set ::env(VIEW_ARCS_SDC) $view_sdc
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set child [exec openroad -no_splash -no_init -exit -threads $threads [info script] 2>@1]
unset ::env(VIEW_ARCS_SDC)
set table {}
set slews {}
foreach line [split $child \n] {
  if {[regexp {^ROW (.*)$} $line -> row]} {
    dict set table {*}$row
  } elseif {[regexp {^SLEW (\S+) (\S+)$} $line -> clock slew]} {
    dict set slews $clock $slew
  }
}
if {[dict size $table] == 0 || [dict size $slews] != [llength $clocks]} {
  error "the session with the driving cell gave no arrivals:\n$child"
}

load_session $view_sdc
set_clock_latency -source 0 [all_clocks]
set view $temp_path/view.lib
write_timing_model -library_name view_arcs $view
set arcs {}
foreach clock $clocks {
  dict set arcs $clock [view_arcs $view $clock]
}
set table [dict merge $table [measure "no driving cell"]]
puts "\nwrite_timing_model's own search, without derates"
report_clock_latency -include_internal_latency -digits 1

# REPORT
# Arrivals at the port's loads stand for the driver's own delay
set source [expr {[info exists ::env(SPEF)] && $::env(SPEF) ne "" ? $::env(SPEF) : "estimated parasitics"}]
set labels {"driving cell" "driving cell, no derates" "no driving cell" "no driving cell, no derates"}
set columns {{early earliest} {late earliest} {early latest} {late latest}}
proc cell {table key} {
  return [expr {[dict exists $table $key] ? [format %.1f [lindex [dict get $table $key] 0]] : "-"}]
}
foreach clock $clocks {
  puts "\n$clock at the $corner corner, [file tail $::env(ODB)], $source (ps)"
  puts [format "slew at the port with the driving cell: %.1f rise" [dict get $slews $clock]]
  foreach rf {rise fall} {
    puts [format "\n%-28s %-9s %9s %9s %9s %9s" "$rf arrivals" "" "early" "late" "early" "late"]
    puts [format "%-28s %-9s %9s %9s %9s %9s" "" "" "earliest" "earliest" "latest" "latest"]
    puts [format "%-28s %-9s %9s %9s %9s %9s" "view arc" "" [format %.1f [dict get $arcs $clock [list min $rf]]] "" "" \
      [format %.1f [dict get $arcs $clock [list max $rf]]]]
    foreach label $labels {
      foreach class {port register sram icg} {
        set line [format "%-28s %-9s" $label $class]
        foreach column $columns {
          append line [format " %9s" [cell $table [list $label $clock $class $rf {*}$column]]]
        }
        puts $line
      }
    }
  }

  # What sets each arc, and what lies between it and the arrival with the SDC's driving cell
  puts ""
  foreach {side column} {min {early earliest} max {late latest}} {
    foreach rf {rise fall} {
      set arc [dict get $arcs $clock [list $side $rf]]
      set best ""
      foreach class {register sram icg} {
        set key [list "no driving cell, no derates" $clock $class $rf {*}$column]
        if {![dict exists $table $key]} continue
        lassign [dict get $table $key] time pin
        if {$best eq "" || abs($time - $arc) < abs([lindex $best 0] - $arc)} {
          set best [list $time $class $pin]
        }
      }
      lassign $best time class pin
      puts [format "%s %s arc %.1f: %s %s, %s %.1f" $side $rf $arc $class $pin [join $column] $time]
      set driven [lindex [dict get $table [list "driving cell, no derates" $clock register $rf {*}$column]] 0]
      set port [lindex [dict get $table [list "driving cell, no derates" $clock port $rf {*}$column]] 0]
      puts [format "  with the driving cell %.1f = arc %.1f + driver %.1f + slower tree %.1f" \
        $driven $arc $port [expr {$driven - $arc - $port}]]
    }
  }
  set late [dict get $table [list "driving cell, no derates" $clock register rise late earliest]]
  set early [dict get $table [list "driving cell, no derates" $clock register rise early earliest]]
  puts [format "earliest late rise arrival with the driving cell %.1f at %s, earliest early %.1f at %s" \
    {*}$late {*}$early]
}
file delete -force $temp_path
