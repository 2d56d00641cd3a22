# Floorplan case: short spine
# Moves u_bank2 and u_bank3 5.4 um north, which leaves a spine too low for the fill bus's pins.
# level: btb_top
# expect: spine holds [0-9]* bus pins a side .* for 576

read_db $::env(CASE_IN)
set block [ord::get_db_block]
foreach name {u_bank2 u_bank3} {
  set inst [$block findInst $name]
  $inst setPlacementStatus PLACED
  $inst setLocation [lindex [$inst getLocation] 0] [expr {[lindex [$inst getLocation] 1] + 5400}]
  $inst setPlacementStatus FIRM
  puts "case: $name moved to y = [expr {double([[$inst getBBox] yMin]) / 1000}] um"
}
write_db $::env(CASE_OUT)
