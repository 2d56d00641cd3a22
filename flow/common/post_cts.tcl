# Repair after the clock tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Time port budgets against the built tree
set ::clock_tree_built 1
source $::env(FLOW_SDC)
estimate_parasitics -placement

# Tell whether a net hangs below the port through buffers alone
# A net behind a clock gate would gate the memory's clock too, so only the free tree counts.
proc ungated_from {net port} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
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
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return 0
}

# List the nets of the free tree with their arrival and pin places
set tree {}
foreach net [$block getNets] {
  set driver ""
  set places {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
    lappend places [lrange [$iterm getAvgXY] 1 2]
  }
  if {$driver eq "" || ![string match "BUF*" [[[$driver getInst] getMaster] getName]]} continue
  set arrival [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_max_rise]
  lappend tree [list $net $arrival $places]
}

# Hang each memory on the tree near the registers' mean arrival
# The memories' clock pins lie at their far ends, up to 140 um from the nearest register, so the nearest
# leaf would clock them late. Each memory joins the free-tree net whose arrival, plus about 0.5 ps/um of
# buffered wire to the pin, comes nearest the mean arrival at the registers.
set mean [mean_clock_arrival clk slow]
set wire_delay 0.5
if {![info exists ::detached_clock_pins]} {
  set ::detached_clock_pins {}
}
foreach entry $::detached_clock_pins {
  lassign $entry inst_name net_name
  set pin [[$block findInst $inst_name] findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  foreach candidate $tree {
    lassign $candidate net arrival places
    if {![ungated_from $net $net_name]} continue
    set distance ""
    foreach place $places {
      lassign $place x y
      set length [expr {double(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu}]
      if {$distance eq "" || $length < $distance} {
        set distance $length
      }
    }
    set error [expr {abs($arrival + $wire_delay * $distance - $mean)}]
    if {$best eq "" || $error < $best_error} {
      set best $net
      set best_error $error
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 9011 "clock: no free tree net of $net_name for $inst_name"
  }
  $pin connect $best
  puts [format "clock: %s/clk on %s, %.1f um away" $inst_name [$best getName] $best_distance]
}

# Buffer the new clock wires and report the memories against the mean
estimate_parasitics -placement
repair_clock_nets
estimate_parasitics -placement
puts [format "clock: registers' mean arrival %.1f ps" $mean]
foreach entry $::detached_clock_pins {
  set inst_name [lindex $entry 0]
  puts [format "clock: %s/clk arrives at %.1f ps" $inst_name [get_property [get_pins $inst_name/clk] arrival_max_rise]]
}

# Repair setup and hold
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
