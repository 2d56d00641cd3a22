# Floorplan case: open chain
# Disconnects the scan input of one flop inside a chain; the check must find that chain open.
# level: btb_bank
# expect: chain scan_in\[[01]\] ->

read_db $::env(CASE_IN)
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match "SDFH*" [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm SI] getNet]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "QN"} {
      set flop $inst
    }
  }
  if {[info exists flop]} break
}
[$flop findITerm SI] disconnect
puts "case: opened the scan input of [$flop getName]"
write_db $::env(CASE_OUT)
