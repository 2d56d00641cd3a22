# Physical case: no banks
# Removes the four bank instances, so the top has no channels to measure; the check must fail.
# level: top
# expect: banks at the top  0 found

read_db $::env(CASE_IN)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "btb_bank"} {
    puts "case: [$inst getName] removed"
    odb::dbInst_destroy $inst
  }
}
write_db $::env(CASE_OUT)
