# Power sources case: bank without VDD pins
# Removes the pin shapes of VDD from a copy of the bank, so that the top's straps land on nothing.
# mode: landings
# input: spoiled
# result: fail
# expect: no M6 pins on VDD

read_db $::env(CASE_IN)
set block [ord::get_db_block]

# Remove the VDD pins
set removed 0
foreach port [[$block findNet VDD] getBTerms] {
  foreach pin [$port getBPins] {
    odb::dbBPin_destroy $pin
    incr removed
  }
}
puts "case: removed $removed VDD pins"

write_db $::env(CASE_OUT)
