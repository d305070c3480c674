read_db $::env(ODB)
set block [ord::get_db_block]

# ERROR-SIGN COPIES OF LANE 0
set copies {}
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {^u_datapath\.u_taps\.g_sign_lane\[0\]\.g_sign_copy\[([0-9]+)\]\.err_sign_copy} $name -> copy]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
        dict set copies $copy [$iterm getNet]
      }
    }
  }
}
if {[dict size $copies] != 9} {
  error "found [dict size $copies] error-sign copies of lane 0 with a load, not 9"
}

# BAD INPUT
# The loads of copies 1 to 8 move to copy 0, as if synthesis had merged the copies. Scan inputs stay on
# their own copy, so the chains are unchanged.
set merged [dict get $copies 0]
set moved 0
dict for {copy net} $copies {
  if {$copy == 0} continue
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT" || [[$iterm getMTerm] getName] eq "SI"} continue
    $iterm disconnect
    $iterm connect $merged
    incr moved
  }
}
puts "$moved loads moved to [$merged getName]"

file mkdir [file dirname $::env(FAULT_ODB)]
write_db $::env(FAULT_ODB)
