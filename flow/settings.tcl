set design iti_canceller
set design_dir $::env(DESIGN_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set_thread_count $::env(THREADS)
file mkdir $design_dir/reports

# CORNERS
source $platform/liberty_suppressions.tcl
# The SRAM has a typical view only, so it stands in at both corners and carries a wider derate in the SDC
define_corners slow fast
set vt_groups {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120}
foreach {corner process} {slow SS fast FF} {
  foreach vt {LVT RVT SLVT} {
    foreach {group date} $vt_groups {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_${date}.lib.gz
    }
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  }
  read_liberty -corner $corner $lib_dir/fakeram_256x128.lib
}

# DESIGN SETTINGS
# Applied once the design and its tracks exist. Scan flops and clock gates come from the flow and the RTL
# only, and DFFHQx4 has no scan twin. The fanout limit keeps the resizer splitting the loads of scan_en,
# the resets and the start and step registers. M8 and M9 get the extraction rules' resistance, which the
# platform leaves out and the grid analysis needs. Signals stay on M1 to M7, and M8 and M9 are left to the
# grid.
proc apply_design_settings {} {
  global platform
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* TIE*}
  set_max_fanout 20 [current_design]
  source $platform/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set_wire_rc -clock -layer M5
  set_routing_layers -signal M2-M7 -clock M4-M7
}

# HOLD REPAIR
# The dont-use list bars the platform's delay cells with the other weak cells, and the repair then builds
# each hold delay from BUFx2 cells, up to several on one scan stitch. The RVT delay cells are allowed for
# the hold repair alone.
proc repair_hold {args} {
  set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_R]
  unset_dont_use $delay_cells
  repair_timing -hold {*}$args
  set_dont_use $delay_cells
}

# CONSTRAINTS
# Sessions of the flow read the functional SDC with scan_en free
set scan_en_free 1
set sdc_file constraints/func.sdc

# CHANNEL FENCES
# Each SRAM channel is an exclusive region whose group holds the buffers and inverters inside it, so that
# legalization moves any other cell out of the channel. The resizer's new buffers join no group by
# themselves, so each stage adds those that it left in a channel before it legalizes. A buffer that the
# resizer put on or above an SRAM, such as the input buffer of a fill_ pin over the row, first moves
# sideways into the nearest channel; legalized on its own it went below the row, 90 um from its pin (run
# r7). A logic cell can move up to the channel's foot, 84 um away, which the default displacement limit of
# 100 rows does not allow.
proc legalize {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set channels {}
  foreach region [$block getRegions] {
    if {[string match channel_* [$region getName]]} {
      lappend channels [list [lindex [$region getGroups] 0] [lindex [$region getBoundaries] 0]]
    }
  }
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [$inst getBBox]
    }
  }
  set margin [expr {round(0.5 * $dbu)}]
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
    set cell [$inst getBBox]
    foreach macro $macros {
      if {[$cell xMax] <= [$macro xMin] || [$cell xMin] >= [$macro xMax] || [$cell yMax] <= [$macro yMin]} continue
      set best ""
      foreach channel $channels {
        set box [lindex $channel 1]
        set x [expr {min(max([$cell xMin], [$box xMin] + $margin), [$box xMax] - $margin - [$cell getDX])}]
        set y [expr {min([$cell yMin], [$box yMax] - [$cell getDY])}]
        set distance [expr {abs($x - [$cell xMin])}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $x $y]
        }
      }
      if {$best ne ""} {
        $inst setLocation [lindex $best 1] [lindex $best 2]
        set cell [$inst getBBox]
      }
      break
    }
    foreach channel $channels {
      lassign $channel group box
      if {[$cell xMin] >= [$box xMin] && [$cell xMax] <= [$box xMax] && [$cell yMax] > [$box yMin]} {
        $group addInst $inst
        break
      }
    }
  }
  detailed_placement -max_displacement {500 400}
}
