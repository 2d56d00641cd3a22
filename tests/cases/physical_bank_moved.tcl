# Physical case: bank moved
# Moves u_bank1 10 um west, which narrows the north row's column below its bar.
# level: top
# expect: column between u_bank0 and u_bank1

read_db $::env(CASE_IN)
set block [ord::get_db_block]
set bank [$block findInst u_bank1]
set shift [expr {-10 * [$block getDbUnitsPerMicron]}]
lassign [$bank getLocation] x y
$bank setPlacementStatus PLACED
$bank setLocation [expr {$x + $shift}] $y
$bank setPlacementStatus FIRM
puts "case: u_bank1 moved 10 um west"
write_db $::env(CASE_OUT)
