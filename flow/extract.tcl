source flow/settings.tcl
set stage $::env(STAGE)
read_db $design_dir/$stage.odb

# EXTRACTION
# A session of its own, because OpenSTA misreads or crashes on timing with parasitics extracted in the same
# session. The platform's rules hold one process corner, so both corners get the same extraction.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
# The header's date is fixed, so that two builds of one commit give equal files
foreach corner {slow fast} {
  set spef $design_dir/${stage}_$corner.spef
  write_spef $spef
  exec sed -i {1,20s/^\*DATE .*$/*DATE "none"/} $spef
  if {[catch {exec grep -m 1 -c {^\*DATE "none"$} $spef}]} {
    error "$spef has no DATE line to fix"
  }
}
