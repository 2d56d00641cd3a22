# btb_top clock balance and repair

# The bank keeps flow/common/post_cts.tcl, from which this file grew, so that its signed-off layout
# rebuilds from an unchanged script.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pad_delay 25.0
set ::clock_pads 0

# Time the built tree
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Buffer the long clock nets before anything is measured
# Buffers added after the balance moved groups and leaves apart by up to 80 ps.
repair_clock_nets -max_wire_length 60
estimate_parasitics -placement

# Move the tree's buffers to SLVT
# The repair takes LVT buffers, which made the branches behind them the latest of the tree.
proc tree_buffers {net} {
  set found {}
  if {$net eq "NULL"} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB|INV|CKINV|ICG)} [[$inst getMaster] getName]]} {
      if {[regexp {^BUF} [[$inst getMaster] getName]]} {
        lappend found $inst
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend found {*}[tree_buffers [$output getNet]]
        }
      }
    }
  }
  return $found
}
set swapped 0
foreach inst [tree_buffers [[$block findBTerm clk] getNet]] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $master -> base]} continue
  set faster [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
  if {$faster ne "NULL"} {
    $inst swapMaster $faster
    incr swapped
  }
}
estimate_parasitics -placement
puts "clock: $swapped tree buffers moved to SLVT"

proc clock_input_pins {net} {
  set pins {}
  if {$net eq "NULL"} {
    return $pins
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc clock_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc slow_arrival {iterm} {
  return [get_property [get_pins [pin_name $iterm]] arrival_max_rise]
}

# Walk the tree from the clock port
# Each register clock pin is filed under the clock gate above it, or under root, with the chain of
# buffers that drives it.
proc clock_walk {net group chain} {
  foreach iterm [clock_input_pins $net] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      dict set ::clock_gates [$inst getName] $iterm
      clock_walk [clock_output_net $inst] [$inst getName] {}
    } elseif {[regexp {^(BUF|HB|CKINV|INV)} $master]} {
      clock_walk [clock_output_net $inst] $group [concat $chain [list $inst]]
    } else {
      dict lappend ::clock_groups $group [list $iterm $chain]
    }
  }
}

# Find the pin at which each group can be delayed alone
# A gated group is delayed at its gate's clock pin. The ungated registers are delayed at the input of the
# deepest buffer that drives them all and no gate.
proc group_pad_pins {} {
  set pads {}
  dict for {gate iterm} $::clock_gates {
    dict set pads $gate $iterm
  }
  if {![dict exists $::clock_groups root]} {
    return $pads
  }
  set common ""
  foreach sink [dict get $::clock_groups root] {
    set chain [lindex $sink 1]
    if {$common eq ""} {
      set common $chain
      continue
    }
    set length 0
    while {$length < [llength $common] && $length < [llength $chain] && [lindex $common $length] eq [lindex $chain $length]} {
      incr length
    }
    set common [lrange $common 0 [expr {$length - 1}]]
  }
  # Keep the highest buffer that drives no gate
  set exclusive ""
  foreach inst [lreverse $common] {
    set shared 0
    foreach gate [dict values $::clock_gates] {
      if {[clock_below $inst [[$gate getNet] getFirstOutput]]} {
        set shared 1
        break
      }
    }
    if {$shared} break
    set exclusive $inst
  }
  if {$exclusive eq ""} {
    utl::error FLW 9012 "clock: no buffer drives the ungated registers alone"
  }
  dict set pads root [$exclusive findITerm A]
  return $pads
}

# Tell whether a driver pin lies in the fanout of a buffer
proc clock_below {inst driver} {
  for {set depth 0} {$depth < 64 && $driver ne "NULL"} {incr depth} {
    set above [$driver getInst]
    if {$above eq $inst} {
      return 1
    }
    set input [$above findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return 0
    }
    set driver [[$input getNet] getFirstOutput]
  }
  return 0
}

proc group_mean {group} {
  set sum 0.0
  set sinks [dict get $::clock_groups $group]
  foreach sink $sinks {
    set sum [expr {$sum + [slow_arrival [lindex $sink 0]]}]
  }
  return [expr {$sum / [llength $sinks]}]
}

# Put count buffers in front of a pin, beside it
proc clock_pad {iterm count} {
  set name [pin_name $iterm]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$iterm getAvgXY] found x y
  set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  for {set index 0} {$index < $count} {incr index} {
    incr ::clock_pads
    insert_buffer -buffer_cell $::env(CLOCK_PAD_CELL) -load_pins [get_pins $name] -location $location \
      -buffer_name clock_pad_$::clock_pads -net_name clock_pad_net_$::clock_pads
  }
}

# Balance the clock groups
# The tree builder balances the gated subtrees only coarsely (their means spread over 70 ps at SS), so
# each group's root is delayed once, rounded down, towards the latest group's mean. An overshoot would
# make a new latest group, and the leaves are equalized below.
set ::clock_gates {}
set ::clock_groups {}
clock_walk [[$block findBTerm clk] getNet] root {}
set pads [group_pad_pins]
set before {}
dict for {group sinks} $::clock_groups {
  dict set before $group [group_mean $group]
}
for {set round 1} {$round <= 1} {incr round} {
  set means {}
  set target 0.0
  dict for {group sinks} $::clock_groups {
    dict set means $group [group_mean $group]
    set target [expr {max($target, [dict get $means $group])}]
  }
  set added {}
  dict for {group iterm} $pads {
    set count [expr {($target - [dict get $means $group]) / $pad_delay}]
    set count [expr {int(floor($count))}]
    if {$count > 0} {
      clock_pad $iterm $count
      dict set added $group $count
    }
  }
  estimate_parasitics -placement
  if {![dict size $added]} break
  set delay 0.0
  set total 0
  dict for {group count} $added {
    set delay [expr {$delay + [group_mean $group] - [dict get $means $group]}]
    incr total $count
  }
  set pad_delay [expr {$delay / $total}]
  puts [format "clock: balance round %d, %d buffers of %.1f ps, target %.1f ps" $round $total $pad_delay $target]
}
set target 0.0
dict for {group sinks} $::clock_groups {
  set target [expr {max($target, [group_mean $group])}]
}
dict for {group sinks} $::clock_groups {
  puts [format "clock: %-45s %4d registers, mean %.1f ps, was %.1f ps" $group [llength $sinks] \
    [group_mean $group] [dict get $before $group]]
}

# Equalize the leaves
# A leaf is a clock cell that drives registers. Below the root buffer, each clock cell whose leaves all
# arrive at least one pad before the latest leaf is padded at its input, highest cells first, so that one
# pad serves a whole subtree. Pads load the nets above them and raise the latest leaf, so they round down.
proc leaf_tree {net} {
  set leaves {}
  if {$net eq "NULL"} {
    return $leaves
  }
  set driver [$net getFirstOutput]
  foreach iterm [clock_input_pins $net] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|CKINV|INV|ICG)} $master]} {
      set name [$inst getName]
      lappend ::leaf_order $name
      set below [leaf_tree [clock_output_net $inst]]
      dict set ::leaf_cells $name [list $iterm $below]
      lappend leaves {*}$below
    } elseif {$driver ne "NULL"} {
      set leaf [[$driver getInst] getName]
      dict lappend ::leaf_registers $leaf $iterm
      lappend leaves $leaf
    }
  }
  return [lsort -unique $leaves]
}

proc leaf_means {} {
  set means {}
  dict for {leaf registers} $::leaf_registers {
    set sum 0.0
    foreach iterm $registers {
      set sum [expr {$sum + [slow_arrival $iterm]}]
    }
    dict set means $leaf [expr {$sum / [llength $registers]}]
  }
  return $means
}

# Give the registers on a net that also feeds clock cells a buffer of their own, so that they can be padded
# apart from the subtree beside them
proc mixed_nets {net} {
  set found {}
  if {$net eq "NULL"} {
    return $found
  }
  set registers {}
  set cells 0
  foreach iterm [clock_input_pins $net] {
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB|CKINV|INV|ICG)} [[$inst getMaster] getName]]} {
      # the tree builder's dummy loads drive nothing
      set output [clock_output_net $inst]
      if {$output ne "NULL" && [llength [clock_input_pins $output]]} {
        incr cells
        lappend found {*}[mixed_nets $output]
      }
    } elseif {![[$inst getMaster] isBlock]} {
      lappend registers $iterm
    }
  }
  if {$cells && [llength $registers]} {
    lappend found $registers
  }
  return $found
}

set split 0
foreach registers [mixed_nets [$block findNet $::env(CLOCK_ROOT_NET)]] {
  set x 0
  set y 0
  set loads {}
  foreach iterm $registers {
    lassign [$iterm getAvgXY] found register_x register_y
    set x [expr {$x + $register_x}]
    set y [expr {$y + $register_y}]
    lappend loads [get_pins [pin_name $iterm]]
  }
  incr ::clock_pads
  insert_buffer -buffer_cell [lindex $::env(CTS_BUF_LIST) 0] -load_pins $loads \
    -location [list [expr {double($x) / [llength $registers] / $dbu}] [expr {double($y) / [llength $registers] / $dbu}]] \
    -buffer_name clock_split_$::clock_pads -net_name clock_split_net_$::clock_pads
  incr split
}
estimate_parasitics -placement
puts "clock: $split clock nets with registers beside clock cells split"

for {set round 1} {$round <= 3} {incr round} {
  set ::leaf_cells {}
  set ::leaf_order {}
  set ::leaf_registers {}
  leaf_tree [$block findNet $::env(CLOCK_ROOT_NET)]
  set means [leaf_means]
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  set earliest [tcl::mathfunc::min {*}[dict values $means]]
  set applied {}
  set added {}
  foreach name $::leaf_order {
    lassign [dict get $::leaf_cells $name] iterm below
    set gap ""
    foreach leaf $below {
      set left [expr {$latest - [dict get $means $leaf] - ([dict exists $applied $leaf] ? [dict get $applied $leaf] : 0.0)}]
      if {$gap eq "" || $left < $gap} {
        set gap $left
      }
    }
    if {$gap eq "" || $gap < $pad_delay} continue
    set count [expr {int(floor($gap / $pad_delay))}]
    clock_pad $iterm $count
    dict set added $name [list $count $below]
    foreach leaf $below {
      dict set applied $leaf [expr {([dict exists $applied $leaf] ? [dict get $applied $leaf] : 0.0) + $count * $pad_delay}]
    }
  }
  estimate_parasitics -placement
  set total 0
  dict for {name entry} $added {
    incr total [lindex $entry 0]
  }
  puts [format "clock: equalize round %d, leaves %.1f to %.1f ps, %d buffers at %d cells" $round $earliest \
    $latest $total [dict size $added]]
  if {!$total} break
}
set ::leaf_cells {}
set ::leaf_order {}
set ::leaf_registers {}
leaf_tree [$block findNet $::env(CLOCK_ROOT_NET)]
set means [leaf_means]
set total 0.0
set count 0
dict for {leaf registers} $::leaf_registers {
  foreach iterm $registers {
    set total [expr {$total + [slow_arrival $iterm]}]
    incr count
  }
}
set target [expr {$total / $count}]
puts [format "clock: leaves %.1f to %.1f ps after equalizing, registers' mean %.1f ps" \
  [tcl::mathfunc::min {*}[dict values $means]] [tcl::mathfunc::max {*}[dict values $means]] $target]
foreach {leaf mean} [lrange [lsort -stride 2 -index 1 -real $means] 0 9] {
  puts [format "clock: early leaf %s %.1f ps, %d registers" $leaf $mean [llength [dict get $::leaf_registers $leaf]]]
}

# Buffer a branch along its path
# Buffers go from the load towards the source every step um, first along y, then along x, and the
# detailed placement moves each into a row.
proc clock_chain {load_name source_x source_y step} {
  set split [string last / $load_name]
  set inst [[ord::get_db_block] findInst [string range $load_name 0 [expr {$split - 1}]]]
  if {$inst eq "NULL"} {
    utl::error FLW 9014 "clock: no instance for $load_name"
  }
  set iterm [$inst findITerm [string range $load_name [expr {$split + 1}] end]]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$iterm getAvgXY] found x y
  set x [expr {double($x) / $dbu}]
  set y [expr {double($y) / $dbu}]
  set dx [expr {$source_x - $x}]
  set dy [expr {$source_y - $y}]
  set length [expr {abs($dx) + abs($dy)}]
  set added 0
  for {set walked $step} {$walked < $length - 0.25 * $step} {set walked [expr {$walked + $step}]} {
    if {$walked <= abs($dy)} {
      set location [list $x [expr {$y + ($dy < 0 ? -$walked : $walked)}]]
    } else {
      set location [list [expr {$x + ($dx < 0 ? -1 : 1) * ($walked - abs($dy))}] $source_y]
    }
    incr ::clock_pads
    insert_buffer -buffer_cell [lindex $::env(CTS_BUF_LIST) 0] -load_pins [get_pins $load_name] \
      -location $location -buffer_name clock_chain_$::clock_pads -net_name clock_chain_net_$::clock_pads
    set buffer [[[$iterm getNet] getFirstOutput] getInst]
    if {![string match clock_chain_* [$buffer getName]]} {
      utl::error FLW 9015 "clock: no buffer inserted before $load_name"
    }
    set iterm [$buffer findITerm A]
    set load_name [pin_name $iterm]
    incr added
  }
  return $added
}

if {![info exists ::detached_clock_pins]} {
  set ::detached_clock_pins {}
}

# Clock the hardened blocks ahead of the registers
# A block's views time its ports against its clock pin, and its port budgets hold when its own registers
# are clocked with the top's. Each block pin therefore gets a branch from the root net that arrives its
# registers' mean insertion delay ahead of the top's registers, and CLOCK_BLOCK_LEAD more. Where the
# branch can't be that early, the whole register tree is first delayed at the root.
set lead 0.0
if {[info exists ::env(CLOCK_BLOCK_LEAD)]} {
  set lead $::env(CLOCK_BLOCK_LEAD)
}
set block_latency {}
if {[info exists ::env(CLOCK_BLOCK_LATENCY)]} {
  foreach {master latency_file} $::env(CLOCK_BLOCK_LATENCY) {
    set channel [open $latency_file]
    dict set block_latency $master [string trim [read $channel]]
    close $channel
  }
}
set block_pins {}
foreach entry $::detached_clock_pins {
  lassign $entry inst_name pin_name
  set inst [$block findInst $inst_name]
  set master [[$inst getMaster] getName]
  if {[dict exists $block_latency $master]} {
    lappend block_pins [list [$inst findITerm $pin_name] [dict get $block_latency $master]]
  }
}
if {[llength $block_pins]} {
  set root_net [$block findNet $::env(CLOCK_ROOT_NET)]
  if {$root_net eq "NULL"} {
    utl::error FLW 9013 "clock: no root net $::env(CLOCK_ROOT_NET)"
  }
  set root_driver [$root_net getFirstOutput]
  set root_arrival [slow_arrival $root_driver]
  lassign [$root_driver getAvgXY] found root_x root_y

  # Delay the register tree where a block can't be early enough
  set shortfall 0.0
  foreach entry $block_pins {
    lassign $entry pin latency
    lassign [$pin getAvgXY] found pin_x pin_y
    set distance [expr {double(abs($pin_x - $root_x) + abs($pin_y - $root_y)) / $dbu}]
    # two buffers (beside the root and beside the pin), buffered wire at 0.8 ps/um, and 10 ps in hand
    set earliest [expr {$root_arrival + 45.0 + 0.8 * $distance + 10.0}]
    set shortfall [expr {max($shortfall, $earliest - ($target - $latency - $lead))}]
  }
  if {$shortfall > 0} {
    set loads {}
    foreach iterm [$root_net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [pin_name $iterm]
      }
    }
    incr ::clock_pads
    insert_buffer -buffer_cell $::env(CLOCK_PAD_CELL) -load_pins [get_pins $loads] \
      -location [list [expr {double($root_x) / $dbu}] [expr {double($root_y) / $dbu}]] \
      -buffer_name clock_pad_$::clock_pads -net_name clock_pad_net_$::clock_pads
    set trunk [[lindex [clock_input_pins $root_net] 0] getInst]
    estimate_parasitics -placement
    set count [expr {int(round($shortfall / $pad_delay)) - 1}]
    if {$count > 0} {
      clock_pad [$trunk findITerm A] $count
    }
    estimate_parasitics -placement
    set old_target $target
    set total 0.0
    set count 0
    dict for {leaf registers} $::leaf_registers {
      foreach iterm $registers {
        set total [expr {$total + [slow_arrival $iterm]}]
        incr count
      }
    }
    set target [expr {$total / $count}]
    puts [format "clock: register tree delayed by %.1f ps at the root for %.1f ps short" \
      [expr {$target - $old_target}] $shortfall]
  }

  # Hang the blocks on the root net through one buffer beside the root, and each block through a buffer
  # beside its pin and a chain along its path
  set block_loads {}
  foreach entry $block_pins {
    [lindex $entry 0] connect $root_net
    lappend block_loads [get_pins [pin_name [lindex $entry 0]]]
  }
  estimate_parasitics -placement
  set source_x [expr {double($root_x) / $dbu}]
  set source_y [expr {double($root_y) / $dbu}]
  incr ::clock_pads
  insert_buffer -buffer_cell [lindex $::env(CTS_BUF_LIST) 0] -load_pins $block_loads \
    -location [list $source_x $source_y] -buffer_name block_root_$::clock_pads -net_name block_root_net_$::clock_pads
  set chained 0
  foreach entry $block_pins {
    lassign $entry pin latency
    lassign [$pin getAvgXY] found pin_x pin_y
    incr ::clock_pads
    insert_buffer -buffer_cell [lindex $::env(CTS_BUF_LIST) 0] -load_pins [get_pins [pin_name $pin]] \
      -location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]] \
      -buffer_name block_clock_$::clock_pads -net_name block_clock_net_$::clock_pads
    set buffer [[[$pin getNet] getFirstOutput] getInst]
    incr chained [clock_chain [pin_name [$buffer findITerm A]] $source_x $source_y 60.0]
  }
  puts "clock: $chained buffers along the blocks' branches"
  estimate_parasitics -placement
  for {set round 1} {$round <= 3} {incr round} {
    set added 0
    foreach entry $block_pins {
      lassign $entry pin latency
      set count [expr {int(round(($target - $latency - $lead - [slow_arrival $pin]) / $pad_delay))}]
      if {$count > 0} {
        clock_pad $pin $count
        incr added $count
      }
    }
    estimate_parasitics -placement
    if {!$added} break
  }
  foreach entry $block_pins {
    lassign $entry pin latency
    puts [format "clock: %s arrives at %.1f ps, its registers at %.1f ps, target %.1f ps less %.1f ps" \
      [pin_name $pin] [slow_arrival $pin] [expr {[slow_arrival $pin] + $latency}] $target $lead]
  }
}

# Tell whether a net hangs below the port through buffers alone
# A net behind a clock gate would gate the memory's clock too, so only the free tree counts.
proc ungated_from {net port} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match "BUF*" [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# Give each memory a branch of its own from the free tree
# The memories' clock pins lie at their far ends, up to 150 um from the registers. Each memory's branch
# starts with a tree buffer at the latest free-tree net that still reaches the pin before the target,
# at 0.8 ps/um of buffered wire, so that the tap net carries one more input only. Buffers beside the
# memory's pin then make up the rest.
set memory_target [expr {$target - $::env(MEMORY_CLOCK_LEAD)}]
set tree {}
foreach net [$block getNets] {
  if {[regexp {^(clock_pad_net|block_clock_net|block_root_net|clock_chain_net)} [$net getName]]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match "BUF*" [[[$driver getInst] getMaster] getName]]} continue
  if {![ungated_from $net clk]} continue
  set places {}
  foreach iterm [$net getITerms] {
    lappend places [lrange [$iterm getAvgXY] 1 2]
  }
  lappend tree [list $net [slow_arrival $driver] $places]
}
set memory_pins {}
set taps {}
foreach entry $::detached_clock_pins {
  lassign $entry inst_name pin_name
  set inst [$block findInst $inst_name]
  if {[dict exists $block_latency [[$inst getMaster] getName]]} continue
  set pin [$inst findITerm $pin_name]
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  foreach candidate $tree {
    lassign $candidate net arrival places
    set distance ""
    foreach place $places {
      lassign $place x y
      set length [expr {double(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu}]
      if {$distance eq "" || $length < $distance} {
        set distance $length
        set tap [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      }
    }
    set estimate [expr {$arrival + 25.0 + 0.8 * $distance}]
    if {$estimate > $memory_target} continue
    if {$best eq "" || $estimate > $best_estimate} {
      set best $net
      set best_estimate $estimate
      set best_distance $distance
      set best_tap $tap
    }
  }
  if {$best eq ""} {
    utl::error FLW 9011 "clock: no free tree net reaches $inst_name/$pin_name early enough"
  }
  $pin connect $best
  lappend memory_pins $pin
  dict set taps $pin $best_tap
  puts [format "clock: %s/%s from %s, %.1f um away" $inst_name $pin_name [$best getName] $best_distance]
}
estimate_parasitics -placement
set chained 0
foreach pin $memory_pins {
  incr ::clock_pads
  insert_buffer -buffer_cell [lindex $::env(CTS_BUF_LIST) 0] -load_pins [get_pins [pin_name $pin]] \
    -location [dict get $taps $pin] -buffer_name memory_clock_$::clock_pads -net_name memory_clock_net_$::clock_pads
  lassign [dict get $taps $pin] tap_x tap_y
  incr chained [clock_chain [pin_name $pin] $tap_x $tap_y 60.0]
}
puts "clock: $chained buffers along the memories' branches"
estimate_parasitics -placement
for {set round 1} {$round <= 3} {incr round} {
  set added 0
  foreach pin $memory_pins {
    set count [expr {int(round(($memory_target - [slow_arrival $pin]) / $pad_delay))}]
    if {$count > 0} {
      clock_pad $pin $count
      incr added $count
    }
  }
  estimate_parasitics -placement
  if {!$added} break
}
foreach pin $memory_pins {
  puts [format "clock: %s arrives at %.1f ps, target %.1f ps" [pin_name $pin] [slow_arrival $pin] $memory_target]
}
puts "clock: $::clock_pads buffers added to the tree"

# Time port budgets against the built tree
set ::clock_tree_built 1
source $::env(FLOW_SDC)
estimate_parasitics -placement
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1

# Repair setup and hold with the scan inputs set aside
# The scan flops' SI hold check has no condition in the library, so case analysis on scan_en keeps it in
# every mode. A hop between neighbours on one clock leaf has about 15 ps of hold slack at FF, so the
# functional margin would put a buffer on nearly every hop.
set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDF*"]
set_disable_timing -from CLK -to SI $scan_flops

# Free the cells that synthesis must not use
# Repair may then size the scan flops, and use the delay cells for hold.
unset_dont_use [get_lib_cells $::env(REPAIR_FREED_CELLS)]
repair_timing_helper

# Repair the scan inputs' hold with their own margin
unset_disable_timing -from CLK -to SI $scan_flops
repair_timing -hold -hold_margin $::env(SCAN_HOLD_SLACK_MARGIN) -verbose

# Set the scan inputs aside again for the later stages
# The stage constraints carry this, so that the repair after global routing keeps the functional margin,
# and the global route hook repeats the pass above.
set_disable_timing -from CLK -to SI $scan_flops

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
