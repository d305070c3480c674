read_db $::env(ODB)
set block [ord::get_db_block]

set chain 3
set position 10

# CHAIN ORDER FROM THE FLOW
set flops {}
set file [open $::env(SCAN_REPORT)]
while {[gets $file line] >= 0} {
  if {[lindex $line 0] eq $chain} {
    lappend flops [lindex $line 1]
  }
}
close $file
set names [lrange $flops $position [expr {$position + 2}]]
if {[llength $names] != 3} {
  error "chain $chain in $::env(SCAN_REPORT) is shorter than [expr {$position + 3}] flops"
}

# BAD INPUT
# The flops at positions 10 and 11 of chain 3, counted from 0, trade places, so the netlist no longer
# follows the reported order. Every flop stays on the chain and the shift still works.
set by_name {}
foreach inst [$block getInsts] {
  dict set by_name [string map {\\ ""} [$inst getName]] $inst
}
set nets {}
foreach name $names {
  lappend nets [[[dict get $by_name $name] findITerm SI] getNet]
}
lassign $nets from_previous from_first from_second
foreach name $names net [list $from_second $from_previous $from_first] {
  set iterm [[dict get $by_name $name] findITerm SI]
  $iterm disconnect
  $iterm connect $net
}
puts "chain $chain: [lindex $names 1] now ahead of [lindex $names 0]"

file mkdir [file dirname $::env(FAULT_NETLIST)]
write_verilog $::env(FAULT_NETLIST)
