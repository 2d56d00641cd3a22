# Floorplan case: spine higher than its bus
# Removes the upper half of fill_in_data and fill_out_data, so that the spine stands far higher than the
# remaining bus needs; the spine's derivation must miss.
# level: btb_top
# expect: spine [0-9.]* um high, the fill bus needs

read_db $::env(CASE_IN)
set block [ord::get_db_block]
set removed 0
foreach bterm [$block getBTerms] {
  if {[regexp {^fill_(in|out)_data\[([0-9]+)\]$} [$bterm getName] -> side bit] && $bit >= 256} {
    odb::dbBTerm_destroy $bterm
    incr removed
  }
}
puts "case: $removed fill ports removed"
write_db $::env(CASE_OUT)
