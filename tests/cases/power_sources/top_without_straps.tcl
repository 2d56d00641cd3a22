# Power sources case: top without VDD straps
# Removes every special wire of VDD from a copy of the top, so that no M9 strap is left to carry a pad.
# mode: bumps
# input: spoiled
# result: fail
# expect: no M9 straps on VDD

read_db $::env(CASE_IN)
set block [ord::get_db_block]

# Remove the VDD wiring
set removed 0
foreach wire [[$block findNet VDD] getSWires] {
  odb::dbSWire_destroy $wire
  incr removed
}
puts "case: removed $removed VDD special wires"

write_db $::env(CASE_OUT)
