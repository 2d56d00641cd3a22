# Floorplan case: short chain
# Cuts the first 200 flops out of chain 0, so that the clk chains are no longer balanced.
# level: btb_bank
# expect: chains on clk balanced

read_db $::env(CASE_IN)
set block [ord::get_db_block]

# Find the flop that a chain net reaches, through buffers and inverters
proc next_flop {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return $inst
    }
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set flop [next_flop [$output getNet]]
          if {$flop ne ""} {
            return $flop
          }
        }
      }
    }
  }
  return ""
}

# Walk 200 flops along the chain
set first [next_flop [[$block findBTerm {scan_in[0]}] getNet]]
set head_net [[$first findITerm SI] getNet]
set flop $first
for {set step 0} {$step < 200} {incr step} {
  set flop [next_flop [[$flop findITerm QN] getNet]]
}

# Join the 201st flop to the chain's head
[$first findITerm SI] disconnect
[$flop findITerm SI] disconnect
[$flop findITerm SI] connect $head_net
puts "case: chain 0 now starts at [$flop getName]"
write_db $::env(CASE_OUT)
