# Bad result for the threshold-voltage stage's closing test, sourced by flow/vt.tcl after its swaps when
# VT_FAULT names this file (make check-vt-stage-fault). The launch registers and combinational cells of the
# 20 worst hold paths move to SLVT, so that their data arrives earlier and the worst hold slack falls under
# the stage's mark; the stage must then refuse to write vt.odb.
set hold_faulted [design_slack min]
set moved 0
foreach path [find_timing_paths -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} continue
    set inst [$block findInst [string map {\\ {}} [get_full_name [get_cells -of_objects $pin]]]]
    if {$inst eq "NULL"} continue
    set candidate [swappable $inst]
    if {$candidate eq ""} continue
    lassign $candidate base flavor
    if {$flavor eq "SL"} continue
    replace_cell [get_cells -of_objects $pin] ${base}_ASAP7_75t_SL
    incr moved
  }
}
if {!$moved} {
  error "Fault: no cell on the 20 worst hold paths could move to SLVT, so no fault was planted"
}
puts [format "Fault: %d cells on the 20 worst hold paths moved to SLVT, worst hold slack %.1f ps before and %.1f ps after" \
  $moved $hold_faulted [design_slack min]]
