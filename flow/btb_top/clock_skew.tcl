# btb_top clock skew by threshold voltage

# The tree was balanced on placement estimates, and routing left the register groups up to 80 ps apart at
# SS: the gated groups came out later than the free tree, and the banks' branches earlier than the top's
# registers. Each clock cell's threshold voltage is stepped here, which keeps its outline, pins and wires,
# so the routed database stays as it is. A subtree whose registers all arrive late takes a faster cell,
# one whose registers all arrive early a slower one, and the banks' branches then follow the top's mean.

set clock_db [ord::get_db]
set clock_block [ord::get_db_block]
set clock_vts {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_SL}

proc clock_skew_fail {message} {
  utl::error FLW 9075 "clock skew: $message"
}

proc clock_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc clock_pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Walk the tree from the clock port
# Each clock cell records the register clock pins below it and whether a bank or a memory hangs below.
proc clock_walk {net parent} {
  set registers {}
  set kinds {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      if {$name eq "btb_bank"} {
        dict set kinds bank 1
        lappend ::clock_bank_pins $iterm
        dict set ::clock_bank_driver [$inst getName] $parent
      } else {
        dict set kinds memory 1
      }
    } elseif {[regexp {^(BUF|HB|INV|CKINV|ICG)} $name]} {
      set output [clock_output_net $inst]
      if {$output eq "NULL"} continue
      lassign [clock_walk $output [$inst getName]] below below_kinds
      dict set ::clock_cells [$inst getName] [list $inst $parent $below [dict keys $below_kinds]]
      lappend registers {*}$below
      foreach kind [dict keys $below_kinds] {
        dict set kinds $kind 1
      }
    } else {
      lappend registers [clock_pin_name $iterm]
      dict set kinds top 1
    }
  }
  return [list $registers $kinds]
}

set ::clock_cells {}
set ::clock_bank_pins {}
set ::clock_bank_driver {}
clock_walk [[$clock_block findBTerm clk] getNet] ""
if {![dict size $::clock_cells] || [llength $::clock_bank_pins] != 4} {
  clock_skew_fail "found [dict size $::clock_cells] clock cells and [llength $::clock_bank_pins] bank clock pins"
}

# Step a cell's threshold voltage
proc clock_vt_index {master} {
  for {set index 0} {$index < [llength $::clock_vts]} {incr index} {
    if {[string match "*[lindex $::clock_vts $index]" $master]} {
      return $index
    }
  }
  return -1
}

proc clock_step {inst step} {
  set master [[$inst getMaster] getName]
  set index [clock_vt_index $master]
  set target_index [expr {$index + $step}]
  if {$index < 0 || $target_index < 0 || $target_index >= [llength $::clock_vts]} {
    return 0
  }
  set base [string range $master 0 end-[string length [lindex $::clock_vts $index]]]
  set target [$::clock_db findMaster $base[lindex $::clock_vts $target_index]]
  if {$target eq "NULL"} {
    return 0
  }
  $inst swapMaster $target
  return 1
}

# Read the late arrival at SS of every register below the tree
proc clock_arrivals {} {
  set arrivals {}
  foreach pin_name $::clock_register_pins {
    dict set arrivals $pin_name [get_property [get_pins $pin_name] arrival_max_rise]
  }
  return $arrivals
}

proc clock_range {arrivals} {
  set values [dict values $arrivals]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [list $low $high $mean]
}

# List the cells that serve the top's registers alone
set tunable {}
set shared {}
set ::clock_register_pins {}
dict for {name entry} $::clock_cells {
  lassign $entry inst parent registers kinds
  if {$kinds eq "top"} {
    dict set tunable $name $registers
  } elseif {"top" in $kinds && "bank" in $kinds} {
    lappend shared $inst
  }
  if {$parent eq ""} {
    set ::clock_register_pins [lsort -unique [concat $::clock_register_pins $registers]]
  }
}
set ::clock_register_pins [lsort -unique $::clock_register_pins]
puts [format "clock skew: %d clock cells, %d serve the top's registers alone, %d registers" \
  [dict size $::clock_cells] [dict size $tunable] [llength $::clock_register_pins]]

set arrivals [clock_arrivals]
lassign [clock_range $arrivals] low high mean
puts [format "clock skew: before, registers %.1f to %.1f ps at SS (spread %.1f ps, mean %.1f ps)" \
  $low $high [expr {$high - $low}] $mean]
set start_spread [expr {$high - $low}]

# Read the worst setup slack over every corner
proc clock_worst_setup {} {
  set worst ""
  foreach path [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
set setup_floor [expr {[env_var_exists_and_non_empty CLOCK_SKEW_SETUP_FLOOR] ? $::env(CLOCK_SKEW_SETUP_FLOOR) : 5.0}]

# Read the worst hold slack at the scan inputs over every corner
# A chain's hop from QN to SI has no cell that the hold swaps could slow but the launching flop, so a round must
# keep these paths' hold at the floor (0 ps unless CLOCK_SKEW_SCAN_HOLD_FLOOR says otherwise), or where the round
# found it. The subtrees above the worst hop are held back and the round is tried again.
set scan_inputs [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF*"] -filter "name == SI"]
if {![llength $scan_inputs]} {
  clock_skew_fail "no scan flop SI pins"
}
proc clock_worst_scan_hold {} {
  set worst ""
  set ::clock_scan_path {}
  foreach path [find_timing_paths -path_delay min -to $::scan_inputs -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set ::clock_scan_path [list [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
  return $worst
}

# List the clock cells above a register
proc clock_cells_above {pin_name} {
  regsub {/[A-Z]+$} $pin_name /CLK clock_pin
  set pin [get_pins -quiet $clock_pin]
  if {$pin eq ""} {
    return {}
  }
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
    return {}
  }
  set name [[[$net getFirstOutput] getInst] getName]
  set cells {}
  while {[dict exists $::clock_cells $name]} {
    lappend cells $name
    set name [lindex [dict get $::clock_cells $name] 1]
  }
  return $cells
}
set scan_hold_floor [expr {[env_var_exists_and_non_empty CLOCK_SKEW_SCAN_HOLD_FLOOR] ? \
  $::env(CLOCK_SKEW_SCAN_HOLD_FLOOR) : 0.0}]

# Read the worst hold slack over every path and corner
# The threshold-voltage swaps after this step could not mend every hold miss that it made: on the release
# run's layout the steps took hold from -1.2 to -19.8 ps and the swaps left -6.3 ps (FLW-9070). So every
# phase, round and bank step below is also undone when it takes hold below the floor (0 ps unless
# CLOCK_SKEW_HOLD_FLOOR says otherwise), or below where the ECO found it.
proc clock_worst_hold {} {
  set worst ""
  foreach path [find_timing_paths -path_delay min -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
set hold_floor [expr {[env_var_exists_and_non_empty CLOCK_SKEW_HOLD_FLOOR] ? $::env(CLOCK_SKEW_HOLD_FLOOR) : 0.0}]
set hold_start [clock_worst_hold]
proc clock_hold_ok {} {
  return [expr {[clock_worst_hold] >= min($::hold_floor, $::hold_start)}]
}

# Keep a phase only where it narrows the spread and keeps setup and the scan hops' hold
# A phase is undone when it widens the spread, or takes setup below the floor (or below where the ECO found
# it) or a scan hop below its floor.
set setup_start [clock_worst_setup]
set scan_hold_start [clock_worst_scan_hold]
proc clock_phase_keep {moved low high} {
  lassign [clock_range [clock_arrivals]] new_low new_high new_mean
  if {$new_high - $new_low <= $high - $low + 0.5
      && [clock_worst_setup] >= min($::setup_floor, $::setup_start)
      && [clock_worst_scan_hold] >= min($::scan_hold_floor, $::scan_hold_start) && [clock_hold_ok]} {
    return 1
  }
  foreach entry $moved {
    lassign $entry inst before
    $inst swapMaster [$::clock_db findMaster $before]
  }
  return 0
}

# Speed up the trunk that every level shares
lassign [clock_range [clock_arrivals]] low high mean
set moved {}
foreach inst $shared {
  set before [[$inst getMaster] getName]
  set count 0
  while {[clock_step $inst 1]} {
    incr count
  }
  if {$count} {
    lappend moved [list $inst $before]
  }
}
set trunk [expr {[clock_phase_keep $moved $low $high] ? [llength $moved] : 0}]
puts "clock skew: $trunk cells of the shared trunk moved to faster cells"

# Speed up the trunks of the top's subtrees
# They lie above the memories' branches too, which keeps the memories' lead. The banks' branches leave
# the tree above them, so the top's registers come nearer the banks' and the insertion delay falls.
lassign [clock_range [clock_arrivals]] low high mean
set moved {}
set register_count [llength $::clock_register_pins]
dict for {name entry} $::clock_cells {
  lassign $entry inst parent registers kinds
  if {"bank" in $kinds || [llength $registers] < $register_count / 3} continue
  set before [[$inst getMaster] getName]
  set count 0
  while {[clock_step $inst 1]} {
    incr count
  }
  if {$count} {
    lappend moved [list $inst $before]
  }
}
set common [expr {[clock_phase_keep $moved $low $high] ? [llength $moved] : 0}]
incr trunk $common
lassign [clock_range [clock_arrivals]] low high mean
puts [format "clock skew: %d cells of the top's trunks moved to faster cells, registers %.1f to %.1f ps (mean %.1f ps)" \
  $common $low $high $mean]

# Pull the late subtrees in and push the early ones out
# Each round steps, by one threshold voltage, the largest subtrees that hold registers in the latest quarter
# of the spread and none that would then fall below the earliest, and the reverse. A round that doesn't
# narrow the spread is undone.
set steps {}
set reach 6.0
for {set round 1} {$round <= 24} {incr round} {
  set arrivals [clock_arrivals]
  lassign [clock_range $arrivals] low high mean
  set band [expr {($high - $low) / 4.0}]
  set wanted {}
  dict for {name registers} $tunable {
    if {![llength $registers]} continue
    set values [lmap pin $registers {dict get $arrivals $pin}]
    set earliest [tcl::mathfunc::min {*}$values]
    set latest [tcl::mathfunc::max {*}$values]
    if {$latest > $high - $band && $earliest - $reach >= $low} {
      dict set wanted $name 1
    } elseif {$earliest < $low + $band && $latest + $reach <= $high} {
      dict set wanted $name -1
    }
  }
  # Try both directions together, then each alone
  set scan_hold [clock_worst_scan_hold]
  set accepted 0
  # A step that leaves a scan hop short of hold is held back on that hop's clock paths, and the round tried again.
  set held {}
  foreach directions {{1 -1} {1} {-1}} {
    for {set attempt 1} {$attempt <= 8} {incr attempt} {
      set moved {}
      dict for {name step} $wanted {
        if {$step ni $directions || [dict exists $held $name]} continue
        # Leave a cell to its parent when the parent moves the same way
        set parent [lindex [dict get $::clock_cells $name] 1]
        if {[dict exists $wanted $parent] && [dict get $wanted $parent] == $step && ![dict exists $held $parent]} {
          set parent_inst [lindex [dict get $::clock_cells $parent] 0]
          if {[clock_vt_index [[$parent_inst getMaster] getName]] + $step in {0 1 2}} continue
        }
        set inst [lindex [dict get $::clock_cells $name] 0]
        set before [[$inst getMaster] getName]
        if {[clock_step $inst $step]} {
          lappend moved [list $inst $before]
        }
      }
      if {![llength $moved]} break
      lassign [clock_range [clock_arrivals]] new_low new_high new_mean
      set narrower [expr {$new_high - $new_low < $high - $low - 0.5
        && [clock_worst_setup] >= min($setup_floor, $setup_start) && [clock_hold_ok]}]
      set scan_ok [expr {[clock_worst_scan_hold] >= min($scan_hold_floor, $scan_hold)}]
      if {$narrower && $scan_ok} {
        set accepted 1
        break
      }
      foreach entry $moved {
        lassign $entry inst before
        $inst swapMaster [$::clock_db findMaster $before]
      }
      if {!$narrower} break
      set blocking 0
      foreach pin $::clock_scan_path {
        foreach name [clock_cells_above $pin] {
          if {[dict exists $wanted $name] && ![dict exists $held $name]} {
            dict set held $name 1
            incr blocking
          }
        }
      }
      if {!$blocking} break
    }
    if {$accepted} break
  }
  if {!$accepted} {
    puts "clock skew: round $round narrows the spread no further"
    break
  }
  lappend steps {*}$moved
  puts [format "clock skew: round %d, %d steps, registers %.1f to %.1f ps (spread %.1f ps)" $round \
    [llength $moved] $new_low $new_high [expr {$new_high - $new_low}]]
}

# Bring the port registers within the port skew limit
# Sign-off holds every register on a port path within 5% of the period of the registers' mean clock
# arrival, at every corner, each register taken midway between its early and late arrival. The port
# registers are the capture registers of paths from the data inputs, other than paths under a delay
# limit, and the launch registers of the outputs' paths. Arrivals and the mean come from the SDC's clock
# arrival helper, which the port budgets use too. A round steps, by one threshold voltage, the
# clock cell nearest each register beyond the target that can move its way, and is kept only where it
# brings the worst register nearer the mean, keeps the spread and keeps setup and the scan hops' hold.
set port_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ne "scan_en"} {
    lappend port_inputs $port
  }
}
set ::port_registers {}
foreach path [find_timing_paths -path_delay max -from $port_inputs -group_path_count 1000000 -endpoint_path_count 1] {
  regsub {/[A-Z]+$} [get_full_name [get_property $path endpoint]] /CLK clock_pin
  dict set ::port_registers $clock_pin 1
}
foreach pin [get_fanin -to [all_outputs] -flat -startpoints_only] {
  regsub {/[A-Z]+$} [get_full_name $pin] /CLK clock_pin
  dict set ::port_registers $clock_pin 1
}
set port_period [get_property [get_clocks clk] period]
set port_limit [expr {0.05 * $port_period}]
set port_target [expr {[env_var_exists_and_non_empty CLOCK_SKEW_PORT_TARGET] ? \
  $::env(CLOCK_SKEW_PORT_TARGET) : $port_limit - 6.0}]

# Return the port registers' offsets from the mean in ps, {pin {corner offset}}, and the worst offset
proc port_offsets {} {
  lassign [::clock_arrival::measure clk] name pins means
  if {![dict size $means]} {
    clock_skew_fail "no clock arrival for clk"
  }
  set offsets {}
  set worst 0.0
  dict for {pin corners} $pins {
    set pin_name [get_full_name $pin]
    if {![dict exists $::port_registers $pin_name]} continue
    dict for {corner time} $corners {
      set offset [expr {($time - [dict get $means $corner]) * 1e12}]
      dict set offsets $pin_name $corner $offset
      if {abs($offset) > abs($worst)} {
        set worst $offset
      }
    }
  }
  return [list $offsets $worst]
}
lassign [port_offsets] offsets port_worst
if {[dict size $offsets] < 100} {
  clock_skew_fail "found [dict size $offsets] port registers with a clock arrival"
}
puts [format "clock skew: %d port registers, worst %.1f ps from the mean (limit %.2f ps, target %.1f ps)" \
  [dict size $offsets] $port_worst $port_limit $port_target]
set port_steps 0
lassign [clock_range [clock_arrivals]] low high mean
set port_spread [expr {$high - $low}]
# A port register's chain hop may fall a little short of hold here, since the hold swaps below can slow
# its launching flop. The final hold is checked after them.
set port_scan_hold_floor [expr {[env_var_exists_and_non_empty CLOCK_SKEW_PORT_SCAN_HOLD_FLOOR] ? \
  $::env(CLOCK_SKEW_PORT_SCAN_HOLD_FLOOR) : -3.0}]
set port_held {}
for {set round 1} {$round <= 12 && abs($port_worst) > $port_target} {incr round} {
  # A round that leaves a scan hop short of hold is held back on that hop's clock paths and tried again
  set accepted 0
  for {set attempt 1} {$attempt <= 8} {incr attempt} {
    set wanted {}
    dict for {pin_name corners} $offsets {
      set late 0
      set early 0
      foreach offset [dict values $corners] {
        if {$offset > $port_target} {set late 1}
        if {$offset < -$port_target} {set early 1}
      }
      if {$late == $early} continue
      set step [expr {$late ? 1 : -1}]
      foreach name [clock_cells_above $pin_name] {
        if {[dict exists $port_held $name]} break
        set inst [lindex [dict get $::clock_cells $name] 0]
        if {[clock_vt_index [[$inst getMaster] getName]] + $step in {0 1 2}} {
          if {![dict exists $wanted $name]} {
            dict set wanted $name $step
          }
          break
        }
      }
    }
    set moved {}
    dict for {name step} $wanted {
      set inst [lindex [dict get $::clock_cells $name] 0]
      set before [[$inst getMaster] getName]
      if {[clock_step $inst $step]} {
        lappend moved [list $inst $before]
      }
    }
    if {![llength $moved]} break
    lassign [port_offsets] new_offsets new_worst
    lassign [clock_range [clock_arrivals]] new_low new_high new_mean
    set new_setup [clock_worst_setup]
    set new_scan_hold [clock_worst_scan_hold]
    set better [expr {abs($new_worst) < abs($port_worst) - 0.2 && $new_high - $new_low <= $port_spread + 0.5
      && $new_setup >= min($setup_floor, $setup_start) && [clock_hold_ok]}]
    set scan_ok [expr {$new_scan_hold >= min($port_scan_hold_floor, $scan_hold_start)}]
    if {$better && $scan_ok} {
      set accepted 1
      break
    }
    foreach entry $moved {
      lassign $entry inst before
      $inst swapMaster [$::clock_db findMaster $before]
    }
    puts [format "clock skew: port round %d attempt %d undone (worst %.1f ps, spread %.1f ps, setup %.1f ps, scan hop hold %.1f ps)" \
      $round $attempt $new_worst [expr {$new_high - $new_low}] $new_setup $new_scan_hold]
    if {!$better} break
    set blocking 0
    foreach pin $::clock_scan_path {
      foreach name [clock_cells_above $pin] {
        if {[dict exists $wanted $name] && ![dict exists $port_held $name]} {
          dict set port_held $name 1
          incr blocking
        }
      }
    }
    if {!$blocking} break
  }
  if {!$accepted} break
  set offsets $new_offsets
  set port_worst $new_worst
  set port_spread [expr {$new_high - $new_low}]
  lappend steps {*}$moved
  incr port_steps [llength $moved]
  puts [format "clock skew: port round %d, %d steps, worst port register %.1f ps from the mean, spread %.1f ps" \
    $round [llength $moved] $port_worst $port_spread]
}
puts [format "clock skew: %d port steps, worst port register %.1f ps from the mean" $port_steps $port_worst]

# Move each bank's branch to the top's mean
# A bank's registers arrive its view's mean insertion delay at SS after its clock pin.
set arrivals [clock_arrivals]
lassign [clock_range $arrivals] low high mean
set bank_latency ""
foreach {master latency_file} $::env(CLOCK_BLOCK_LATENCY) {
  if {$master eq "btb_bank"} {
    set channel [open $latency_file]
    set bank_latency [string trim [read $channel]]
    close $channel
  }
}
if {![string is double -strict $bank_latency]} {
  clock_skew_fail "no insertion delay for btb_bank in CLOCK_BLOCK_LATENCY"
}

# Step the bank branches together while that brings the banks' registers nearer the top's mean
proc bank_offset {latency mean} {
  set total 0.0
  foreach pin $::clock_bank_pins {
    set total [expr {$total + [get_property [get_pins [clock_pin_name $pin]] arrival_max_rise] + $latency - $mean}]
  }
  return [expr {$total / [llength $::clock_bank_pins]}]
}
set branch_cells {}
dict for {name entry} $::clock_cells {
  lassign $entry inst parent registers kinds
  if {$kinds eq "bank"} {
    lappend branch_cells $inst
  }
}
for {set round 1} {$round <= 4} {incr round} {
  set offset [bank_offset $bank_latency $mean]
  set step [expr {$offset < 0 ? -1 : 1}]
  set moved {}
  foreach inst $branch_cells {
    set before [[$inst getMaster] getName]
    if {[clock_step $inst $step]} {
      lappend moved [list $inst $before]
    }
  }
  if {![llength $moved]} break
  set new_offset [bank_offset $bank_latency $mean]
  if {abs($new_offset) >= abs($offset) || [clock_worst_setup] < min($setup_floor, $setup_start) || ![clock_hold_ok]} {
    foreach entry $moved {
      lassign $entry inst before
      $inst swapMaster [$::clock_db findMaster $before]
    }
    break
  }
  lappend steps {*}$moved
  puts [format "clock skew: bank branches stepped, %d cells, banks %.1f ps from the top's mean" [llength $moved] $new_offset]
}

# Step each bank's own branch while that brings its registers nearer the top's mean
# The banks hang at different depths of the tree, and a routed top had its two western banks 24 ps ahead of
# the eastern ones at SS, which the common step above cannot even out. A cell above two banks is left alone.
set bank_ancestors {}
foreach pin $::clock_bank_pins {
  set bank [[$pin getInst] getName]
  set chain {}
  set name [dict get $::clock_bank_driver $bank]
  while {[dict exists $::clock_cells $name]} {
    lappend chain $name
    set name [lindex [dict get $::clock_cells $name] 1]
  }
  dict set bank_ancestors $bank $chain
}
foreach pin $::clock_bank_pins {
  set bank [[$pin getInst] getName]
  set own {}
  foreach name [dict get $bank_ancestors $bank] {
    lassign [dict get $::clock_cells $name] inst parent registers kinds
    set users 0
    dict for {other chain} $bank_ancestors {
      if {$name in $chain} {
        incr users
      }
    }
    if {$kinds ne "bank" || $users != 1} break
    lappend own $inst
  }
  for {set round 1} {$round <= 4} {incr round} {
    set offset [expr {[get_property [get_pins [clock_pin_name $pin]] arrival_max_rise] + $bank_latency - $mean}]
    set step [expr {$offset < 0 ? -1 : 1}]
    set moved {}
    foreach inst $own {
      set before [[$inst getMaster] getName]
      if {[clock_step $inst $step]} {
        lappend moved [list $inst $before]
      }
    }
    if {![llength $moved]} break
    set new_offset [expr {[get_property [get_pins [clock_pin_name $pin]] arrival_max_rise] + $bank_latency - $mean}]
    if {abs($new_offset) >= abs($offset) || [clock_worst_setup] < min($setup_floor, $setup_start) || ![clock_hold_ok]} {
      foreach entry $moved {
        lassign $entry inst before
        $inst swapMaster [$::clock_db findMaster $before]
      }
      break
    }
    lappend steps {*}$moved
    puts [format "clock skew: %s branch stepped, %d cells, %.1f ps from the top's mean (was %.1f ps)" \
      $bank [llength $moved] $new_offset $offset]
  }
  puts [format "clock skew: %s, %d cells of its own, %.1f ps from the top's mean" $bank [llength $own] \
    [expr {[get_property [get_pins [clock_pin_name $pin]] arrival_max_rise] + $bank_latency - $mean}]]
}

lassign [clock_range [clock_arrivals]] low high mean
puts [format "clock skew: after, registers %.1f to %.1f ps at SS (spread %.1f ps, mean %.1f ps, was %.1f ps), banks %.1f ps from the mean" \
  $low $high [expr {$high - $low}] $mean $start_spread [bank_offset $bank_latency $mean]]
set ::clock_skew_steps [expr {[llength $steps] + $trunk}]
