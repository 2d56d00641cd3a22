# Floorplan case: clock outside the port window
# Moves the clock port to the west end of the south edge, away from the bank's ports; the clock rule must miss.
# level: btb_bank
# expect: clock port at .* inside the port window

read_db $::env(CASE_IN)
set block [ord::get_db_block]
set clock [$block findBTerm clk]
set pin [lindex [$clock getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set width [expr {[$box xMax] - [$box xMin]}]
set x [expr {[[$block getCoreArea] xMin] + 2000}]
odb::dbBox_create $pin [$box getTechLayer] $x [$box yMin] [expr {$x + $width}] [$box yMax]
odb::dbBox_destroy $box
puts "case: clk moved to x = [expr {double($x) / [$block getDbUnitsPerMicron]}] um"
write_db $::env(CASE_OUT)
