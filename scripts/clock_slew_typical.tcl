# Reads the final database at the typical corner, which the flow never loads, with the functional
# constraints and the extracted parasitics, and lists the clock pins of registers and clock gates whose
# slew exceeds a bound. It is a probe that finds the cause of a clock slew miss; the sign-off judges.
# Use: ODB=<database> SPEF=<spef> BOUND=<ps> openroad -no_init -exit scripts/clock_slew_typical.tcl
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_${date}.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x128.lib
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
set over {}
foreach pin [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical */clk]] {
  set slew [get_property $pin slew_max]
  if {$slew ne "" && $slew > $::env(BOUND)} {
    lappend over [list [get_full_name $pin] $slew]
  }
}
puts "clock pins over $::env(BOUND) ps at the typical corner: [llength $over]"
foreach row [lsort -real -decreasing -index 1 $over] {
  puts [format "%8.1f  %s" [lindex $row 1] [lindex $row 0]]
}
