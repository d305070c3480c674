source [file join [file dirname [info script]] load_corner.tcl]

set max_spread 100.0

# STAGE REGISTERS
# Each stage is found by the prefix of its register names in the datapath
set stages {
  E1       {^u_datapath\.(\S+\.)?e1_}
  E2       {^u_datapath\.(\S+\.)?e2_}
  residual {^u_datapath\.(\S+\.)?(residual_|err_sign_)}
  V1       {^u_datapath\.(\S+\.)?v1_}
  V2       {^u_datapath\.(\S+\.)?v2_}
  variance {^u_datapath\.(\S+\.)?variance_value}
  U1       {^u_datapath\.(\S+\.)?u1_}
  U2       {^u_datapath\.(\S+\.)?u2_}
}
set data_pins {}
foreach pin [all_registers -data_pins] {
  if {[get_property $pin lib_pin_name] eq "D"} {
    lappend data_pins $pin
  }
}

# WORST SETUP SLACK
puts "setup slack per stage at the $corner corner, $::env(ODB)"
puts [format "%-10s %10s %10s  %s" stage endpoints "slack ps" "worst endpoint"]
set failed 0
set slacks {}
foreach {stage pattern} $stages {
  set count 0
  set worst ""
  foreach pin $data_pins {
    set name [get_full_name $pin]
    if {![regexp $pattern $name]} continue
    incr count
    set slack [get_property $pin slack_max]
    if {$slack eq "" || abs($slack) > 1e20} continue
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set worst_name $name
    }
  }
  if {$worst eq ""} {
    puts [format "%-10s %10d %10s" $stage $count "none"]
    set failed 1
    continue
  }
  puts [format "%-10s %10d %10.1f  %s" $stage $count $worst $worst_name]
  lappend slacks $worst
}

# SPREAD
if {[llength $slacks]} {
  set spread [expr {[tcl::mathfunc::max {*}$slacks] - [tcl::mathfunc::min {*}$slacks]}]
  puts [format "%-10s %10s %10.1f  limit %.1f" spread "" $spread $max_spread]
  if {$spread > $max_spread} {
    set failed 1
  }
}

if {$failed} {
  puts FAIL
  exit 1
}
puts PASS
