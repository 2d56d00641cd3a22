# Floorplan case: high wire
# Routes one signal net on M7, above the bank's top layer; the check must find it.
# level: btb_bank
# expect: no wire above M6 .*: found on 1 nets

read_db $::env(CASE_IN)
set block [ord::get_db_block]
set layer [[[ord::get_db] getTech] findLayer M7]
set net [[$block findBTerm {scan_in[0]}] getNet]
set wire [$net getWire]
if {$wire eq "NULL"} {
  set wire [odb::dbWire_create $net]
}
set die [$block getDieArea]
set x [expr {([$die xMin] + [$die xMax]) / 2}]
set y [expr {([$die yMin] + [$die yMax]) / 2}]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath $layer ROUTED
$encoder addPoint $x $y
$encoder addPoint $x [expr {$y + 2000}]
$encoder end
puts "case: [$net getName] given a wire on M7"
write_db $::env(CASE_OUT)
