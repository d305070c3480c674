source flow/settings.tcl
set stage $::env(STAGE)
read_db $design_dir/$stage.odb

# EXTRACTION
# A session of its own, because OpenSTA misreads or crashes on timing with parasitics extracted in the same
# session. The platform's rules hold one process corner, so both corners get the same extraction.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner {slow fast} {
  write_spef $design_dir/${stage}_$corner.spef
}
