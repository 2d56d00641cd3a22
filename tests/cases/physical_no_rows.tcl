# Physical case: no rows
# Removes every row, so utilization has no free area to divide by; the check must fail.
# level: bank
# expect: no rows

read_db $::env(CASE_IN)
set block [ord::get_db_block]
set removed 0
foreach row [$block getRows] {
  odb::dbRow_destroy $row
  incr removed
}
puts "case: $removed rows removed"
write_db $::env(CASE_OUT)
