# Floorplan case: foreign clock
# Clocks the first flop of chain 1 from the rst_n port, as if it sat in another domain; its chain must miss.
# level: btb_bank
# expect: chain scan_in\[1\] -> .* not on clk

read_db $::env(CASE_IN)
set block [ord::get_db_block]

# Find the chain's first flop, through buffers
set net [[$block findBTerm {scan_in[1]}] getNet]
set flop ""
while {$flop eq ""} {
  set next ""
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[[$iterm getMTerm] getName] eq "SI"} {
      set flop [$iterm getInst]
    } elseif {[regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      set next [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  if {$flop eq "" && $next eq ""} {
    error "no flop on scan_in\[1\]"
  }
  set net $next
}

set clock_pin [$flop findITerm CLK]
$clock_pin disconnect
$clock_pin connect [[$block findBTerm rst_n] getNet]
puts "case: [$flop getName] clocked from rst_n"
write_db $::env(CASE_OUT)
