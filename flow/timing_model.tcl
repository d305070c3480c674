set design iti_canceller
set design_dir $::env(DESIGN_DIR)
set corner $::env(CORNER)
set handoff $design_dir/handoff
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set_thread_count $::env(THREADS)

# ONE CORNER
# With both corners in one session the fast view takes the slow clock-to-output, so each view is written
# in a session that holds only its own corner's libraries
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
set process [dict get {slow SS fast FF} $corner]
foreach vt {LVT RVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_${date}.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x128.lib
read_db $design_dir/final.odb

# TIMING VIEW
read_sdc $handoff/${design}_views.sdc
set_propagated_clock [all_clocks]
read_spef $design_dir/final_$corner.spef
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corner $handoff/${design}_$corner.lib
