# Floorplan case: port window short of the corner
# Moves every signal port 2.4 um west along the south edge, so that the window ends 3 um short of the
# bank's east end; the window rule must miss.
# level: btb_bank
# expect: port window from .* short of the east end

read_db $::env(CASE_IN)
set block [ord::get_db_block]
set shift 2400
set moved 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      odb::dbBox_create $pin [$box getTechLayer] [expr {[$box xMin] - $shift}] [$box yMin] \
        [expr {[$box xMax] - $shift}] [$box yMax]
      odb::dbBox_destroy $box
    }
  }
  incr moved
}
puts "case: $moved ports moved [expr {$shift / 1000.0}] um west"
write_db $::env(CASE_OUT)
