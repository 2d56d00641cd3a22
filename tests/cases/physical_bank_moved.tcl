# Physical case: bank moved
# Moves u_bank1 east to the die's edge, which widens the channel of the north row beyond its bar.
# level: top
# expect: channel between u_bank0 and u_bank1

read_db $::env(CASE_IN)
set block [ord::get_db_block]
set bank [$block findInst u_bank1]
set shift [expr {[[$block getDieArea] xMax] - [[$bank getBBox] xMax]}]
lassign [$bank getLocation] x y
$bank setPlacementStatus PLACED
$bank setLocation [expr {$x + $shift}] $y
$bank setPlacementStatus FIRM
puts "case: u_bank1 moved [expr {double($shift) / [$block getDbUnitsPerMicron]}] um east"
write_db $::env(CASE_OUT)
