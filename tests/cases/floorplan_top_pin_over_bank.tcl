# Floorplan case: pin over a bank
# Moves fetch_result[0] west along the north edge to the middle of u_bank0; the check must find a port
# over a bank.
# level: btb_top
# expect: no port stands over a bank

read_db $::env(CASE_IN)
set block [ord::get_db_block]
set bank [[$block findInst u_bank0] getBBox]
set pin [lindex [[$block findBTerm {fetch_result[0]}] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set width [expr {[$box xMax] - [$box xMin]}]
set x [expr {([$bank xMin] + [$bank xMax] - $width) / 2}]
odb::dbBox_create $pin [$box getTechLayer] $x [$box yMin] [expr {$x + $width}] [$box yMax]
odb::dbBox_destroy $box
puts "case: fetch_result\[0\] moved to x = [expr {double($x) / [$block getDbUnitsPerMicron]}] um"
write_db $::env(CASE_OUT)
