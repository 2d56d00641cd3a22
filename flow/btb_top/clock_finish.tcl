# btb_top repair after the clock tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Tell whether a net hangs below the clock root through buffers alone
# A leaf behind a clock gate would gate the register file's clock too, so only the free tree counts.
# The walk allows for long chains, because the tree builder can delay the registers' tree by a chain
# of a few hundred buffers to match the banks' insertion delay.
proc ungated_from {net root} {
  for {set depth 0} {$depth < 1000} {incr depth} {
    if {[$net getName] eq $root} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match "BUF*" [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# List the free tree's register leaves
set leaves {}
foreach net [$block getNets] {
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^SDF} [[[$iterm getInst] getMaster] getName]]} {
      lappend sinks [lrange [$iterm getAvgXY] 1 2]
    }
  }
  if {$driver eq "" || ![llength $sinks] || ![string match "BUF*" [[$driver getMaster] getName]]} continue
  if {[ungated_from $net clock_root_net]} {
    lappend leaves [list $net $sinks]
  }
}
if {[llength $::detached_clock_pins] && ![llength $leaves]} {
  utl::error FLW 9501 "clock: no free register leaf to join the register files to"
}

# Join each register file clock pin to the nearest leaf
foreach entry $::detached_clock_pins {
  lassign $entry inst_name pin_name net_name
  set pin [[$block findInst $inst_name] findITerm $pin_name]
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  foreach leaf $leaves {
    lassign $leaf net sinks
    foreach sink $sinks {
      lassign $sink x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  $pin connect $best
  puts [format "clock: %s/%s on %s, %.1f um from its nearest register" $inst_name $pin_name \
    [$best getName] [expr {double($best_distance) / $dbu}]]
}

# Buffer the new clock wires
estimate_parasitics -placement
repair_clock_nets

# Time port budgets against the built tree
set ::clock_tree_built 1
source $::env(FLOW_SDC)
estimate_parasitics -placement

# Repair setup and hold
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Join the supply pins of the tree and repair buffers
source flow/common/connect_supplies.tcl
