# Physical case: SLVT everywhere
# Swaps every logic cell for its SLVT twin, so the SLVT share must exceed its bar.
# level: bank
# expect: SLVT share of logic cells

read_db $::env(CASE_IN)
set db [ord::get_db]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  if {![regsub {_ASAP7_75t_[LR]$} [$master getName] {_ASAP7_75t_SL} twin_name]} continue
  set twin [$db findMaster $twin_name]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr swapped
  }
}
puts "case: $swapped cells swapped to SLVT"
write_db $::env(CASE_OUT)
