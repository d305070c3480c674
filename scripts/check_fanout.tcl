read_db $::env(ODB)
set block [ord::get_db_block]

set max_fanout 16

# REGISTER GROUPS
# Name pattern and number of registers of each group at TAPS = 9
set groups {
  tap             {^u_datapath\.u_taps\.u2_accumulator\[}                     207
  error_sign      {^u_datapath\.u_taps\.(\S+\.)?err_sign_copy}                36
  delayed_symbol  {^u_datapath\.(e1|e2|residual)_symbol\[}                    252
  window          {^u_llr_path\.u_queue\.window_(sym|var)\[}                  168
  first_window    {^u_llr_path\.u_queue\.g_slot\[[0-9]+\]\.entry_(sym|var)\[} 224
}

# SINKS THROUGH BUFFERS AND INVERTERS
# Every input pin and output port behind the register counts, the scan input of the next chain flop included
proc sinks {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB|CKINV|CKBUF)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          incr count [sinks [$output getNet]]
        }
      }
    } else {
      incr count
    }
  }
  return $count
}

set fanout {}
# The database escapes the brackets of bus bits
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  foreach {group pattern expected} $groups {
    if {![regexp $pattern $name]} continue
    set count 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
        incr count [sinks [$iterm getNet]]
      }
    }
    dict set fanout $group $name $count
  }
}

# REPORT
puts "register fanout, $::env(ODB)"
puts [format "%-16s %10s %10s  %s" group registers worst "worst register"]
set failed 0
foreach {group pattern expected} $groups {
  set found [expr {[dict exists $fanout $group] ? [dict size [dict get $fanout $group]] : 0}]
  if {$found != $expected} {
    puts [format "%-16s %10d %10s  expected %d registers" $group $found - $expected]
    set failed 1
  }
  if {!$found} continue
  set worst -1
  dict for {name count} [dict get $fanout $group] {
    if {$count > $worst} {
      set worst $count
      set worst_name $name
    }
    if {$count > $max_fanout} {
      set failed 1
    }
  }
  puts [format "%-16s %10d %10d  %s" $group $found $worst $worst_name]
}

puts ""
puts [format "%-72s %6s" "error-sign copy" fanout]
if {[dict exists $fanout error_sign]} {
  dict for {name count} [dict get $fanout error_sign] {
    puts [format "%-72s %6d" $name $count]
  }
}

puts "limit $max_fanout sinks"
if {$failed} {
  puts FAIL
  exit 1
}
puts PASS
