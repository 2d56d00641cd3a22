# Netlist of a database

read_db $::env(SCAN_DB)
set block [ord::get_db_block]

# Leave out cells without signal pins
# Taps, fillers and decaps have no function, so the cell models do not cover them.
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set signals 0
  foreach pin [$master getMTerms] {
    if {[$pin getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {!$signals} {
    lappend physical [$master getName]
  }
}
set physical [lsort -unique $physical]
puts "scan-netlist: [llength [$block getInsts]] instances, leaving out $physical"

write_verilog -remove_cells $physical $::env(SCAN_NETLIST)
puts "scan-netlist: wrote $::env(SCAN_NETLIST)"
