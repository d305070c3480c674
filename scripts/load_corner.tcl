set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set corner $::env(CORNER)

# DATABASE
read_db $::env(ODB)
set block [ord::get_db_block]

# LIBERTY OF ONE CORNER
# Only the threshold flavors that the database uses are read
source $platform/liberty_suppressions.tcl
set process [dict get {slow SS fast FF} $corner]
set flavors {}
foreach inst [$block getInsts] {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> tag]} {
    dict set flavors $tag 1
  }
}
foreach tag [dict keys $flavors] {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${tag}VT_${process}_nldm_${date}.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${tag}VT_${process}_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x128.lib

# CONSTRAINTS
# The tree counts as built once a buffer or an inverter hangs on the clk port
set ::clock_tree_built 0
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  if {[regexp {^(BUF|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
    set ::clock_tree_built 1
  }
}
read_sdc $::env(SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# PARASITICS
# A routed database takes the SPEF that the flow extracts beside it in a session of its own, because
# timing with parasitics extracted in the same session is unreliable. A placed one is estimated with
# clock wires on M5, as in the flow.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  read_spef [file rootname $::env(ODB)]_$corner.spef
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
