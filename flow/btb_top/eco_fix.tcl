# btb_top post-route ECO

source $::env(SCRIPTS_DIR)/load.tcl

proc eco_fail {message} {
  utl::error FLW 9070 "eco: $message"
}

# Check the inputs
set base_results $::env(ECO_BASE_RESULTS)
foreach name {FLOW_SDC SETUP_SLACK_MARGIN CORNERS} {
  if {![env_var_exists_and_non_empty $name]} {
    eco_fail "$name is not set"
  }
}
set base_odb [file join $base_results 6_final.odb]
foreach path [list $base_odb $::env(FLOW_SDC)] {
  if {![file readable $path]} {
    eco_fail "missing input $path"
  }
}
if {[file normalize $base_results] eq [file normalize $::env(RESULTS_DIR)]} {
  eco_fail "the base and the ECO variant share $base_results"
}
set start [clock seconds]
set_thread_count $::env(NUM_CORES)
puts "eco: $base_odb into $::env(RESULTS_DIR)"

# Read the libraries and the finished database
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $base_odb
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
  source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]

# Join the edge rails
source flow/btb_top/edge_rails.tcl

# Read the finished layout's extracted parasitics at every corner
# Extracting again in this session reorders the database's wires, and the GDS writer then merges
# short segments away (five M2 shapes missing at sign-off's LVS), so the flow's own SPEF is read.
set spef [file join $base_results 6_final.spef]
if {![file readable $spef]} {
  eco_fail "missing input $spef"
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

# Read the flow constraints, with scan_en free, so that shift paths count too
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Report the worst setup and hold over every corner
# The paths are searched afresh, since the scene totals are not kept up to date across swaps.
proc eco_worst {kind} {
  set paths [find_timing_paths -path_delay $kind -group_path_count 1 -endpoint_path_count 1]
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc eco_summary {label} {
  puts [format "eco: %-6s setup %7.1f ps, hold %7.1f ps" $label [eco_worst max] [eco_worst min]]
}
eco_summary before

# Narrow the clock's spread and bring the banks' branches to the top's registers
source flow/btb_top/clock_skew.tcl
eco_summary clock

# Repair the slew limit by a faster driver
# Routing left some nets' edges over the SDC's slew limit. Each violating pin's driver steps to a faster
# threshold voltage, which keeps its outline and wires. The hold swaps below leave these drivers alone.
proc slew_violators {} {
  set pins {}
  foreach corner $::env(CORNERS) {
    sta::redirect_string_begin
    report_check_types -max_slew -violators -scene $corner
    set text [sta::redirect_string_end]
    foreach line [split $text "\n"] {
      set line [string trim $line]
      if {$line eq "" || $line eq "max slew" || [regexp {^Pin\s+Limit\s+Slew\s+Slack$} $line]
          || [regexp {^-+$} $line]} continue
      if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)$} $line -> pin_name]} {
        eco_fail "slew report: unparsed line '$line'"
      }
      dict set pins $pin_name 1
    }
  }
  return [dict keys $pins]
}
set faster {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL}
proc faster_master {name} {
  foreach {from to} $::faster {
    if {[string match "*$from" $name]} {
      return [string range $name 0 end-[string length $from]]$to
    }
  }
  return ""
}
set slew_drivers {}
for {set round 1} {$round <= 3} {incr round} {
  set violators [slew_violators]
  if {![llength $violators]} break
  set swapped 0
  set drivers {}
  foreach pin_name $violators {
    set net [[sta::sta_to_db_pin [get_pins $pin_name]] getNet]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} continue
    dict set drivers [[$net getFirstOutput] getInst] 1
  }
  foreach inst [dict keys $drivers] {
    set target [faster_master [[$inst getMaster] getName]]
    if {$target eq "" || [[ord::get_db] findMaster $target] eq "NULL"} continue
    $inst swapMaster [[ord::get_db] findMaster $target]
    dict set slew_drivers [$inst getName] $target
    incr swapped
  }
  puts "eco: slew round $round, [llength $violators] pins over the limit, $swapped drivers swapped"
  if {!$swapped} break
}
set slew_left [llength [slew_violators]]
puts "eco: [dict size $slew_drivers] drivers on faster threshold voltages for slew, $slew_left pins left over the limit"

# Speed up the cells on paths short of setup by a threshold voltage
# The swap goes to the cell nearest the endpoint that has a faster twin and keeps 15 ps of hold.
set setup_target [expr {[env_var_exists_and_non_empty ECO_SETUP_MARGIN] ? $::env(ECO_SETUP_MARGIN) : 12}]
set hold_floor 15
set setup_swaps 0
for {set round 1} {$round <= 8} {incr round} {
  set path_pins {}
  foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
                  -slack_max $setup_target] {
    set names {}
    foreach point [get_property $path points] {
      lappend names [get_full_name [get_property $point pin]]
    }
    lappend path_pins $names
  }
  if {![llength $path_pins]} break
  set swapped 0
  foreach names $path_pins {
    for {set index [expr {[llength $names] - 2}]} {$index >= 0} {incr index -1} {
      set pin [get_pins -quiet [lindex $names $index]]
      if {$pin eq ""} continue
      if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} continue
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      set target ""
      foreach {from to} $faster {
        if {[string match "*$from" $master]} {
          set target [string range $master 0 end-[string length $from]]$to
          break
        }
      }
      if {$target eq "" || [[ord::get_db] findMaster $target] eq "NULL"} continue
      set hold [get_property $pin slack_min]
      if {$hold ne "INF" && $hold < $hold_floor} continue
      [sta::sta_to_db_inst $cell] swapMaster [[ord::get_db] findMaster $target]
      incr swapped
      incr setup_swaps
      break
    }
  }
  puts [format "eco: setup round %d, %d paths within %.0f ps, %d cells swapped" $round [llength $path_pins] \
    $setup_target $swapped]
  if {!$swapped} break
}
puts "eco: $setup_swaps cells on faster threshold voltages"
eco_summary setup

# Slow the cells on paths short of hold by a threshold voltage
# Each threshold voltage's cell has the same outline and pins, so a swap needs no new wire. The swap is
# made on the database. The margin
# covers the flat timing's port reference, which lies up to 17 ps from the top's own. A cell is
# swapped only where its setup slack keeps the flow's margin with 15 ps to spare.
set hold_margin [expr {[env_var_exists_and_non_empty ECO_HOLD_MARGIN] ? $::env(ECO_HOLD_MARGIN) : 10}]
set setup_floor [expr {$::env(SETUP_SLACK_MARGIN) + 15}]
set slower {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R}
proc slower_master {name} {
  foreach {from to} $::slower {
    if {[string match "*$from" $name]} {
      return [string range $name 0 end-[string length $from]]$to
    }
  }
  return ""
}

# Input port paths get a wider margin at each corner. Flat timing refers the ports' budgets to a bank
# register, whose clock arrives before the top's registers' mean (by 33.5 ps at SS and 17.0 ps at FF in
# the signed-off layout of 3ff43c5), so a port path's hold slack there is that much smaller than here.
set port_margins {slow 45 fast 30}
if {[env_var_exists_and_non_empty ECO_PORT_HOLD_MARGIN]} {
  set port_margins $::env(ECO_PORT_HOLD_MARGIN)
}
set data_inputs [all_inputs -no_clocks]

# List each path's pins at once, since the next search or swap outdates the paths
proc path_pin_lists {paths} {
  set lists {}
  foreach path $paths {
    set names {}
    foreach point [get_property $path points] {
      lappend names [get_full_name [get_property $point pin]]
    }
    lappend lists $names
  }
  return $lists
}

set swaps {}
for {set round 1} {$round <= 8} {incr round} {
  set path_pins [path_pin_lists [find_timing_paths -path_delay min -group_path_count 5000 \
    -endpoint_path_count 1 -slack_max $hold_margin]]
  set port_paths 0
  dict for {corner margin} $port_margins {
    if {[catch {sta::find_scene $corner} scene] || $scene eq "NULL" || $scene eq ""} {
      eco_fail "no corner $corner for the port margin"
    }
    set found [path_pin_lists [find_timing_paths -path_delay min -scenes $corner -from $data_inputs \
      -group_path_count 5000 -endpoint_path_count 1 -slack_max $margin]]
    incr port_paths [llength $found]
    lappend path_pins {*}$found
  }
  if {![llength $path_pins]} break

  set swapped 0
  foreach names $path_pins {
    for {set index [expr {[llength $names] - 2}]} {$index >= 0} {incr index -1} {
      set pin [get_pins -quiet [lindex $names $index]]
      if {$pin eq ""} continue
      if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} continue
      set cell [get_cells -of_objects $pin]
      set inst_name [get_full_name $cell]
      set master [get_property $cell ref_name]
      if {[dict exists $slew_drivers $inst_name]} continue
      set target [slower_master $master]
      if {$target eq "" || [[ord::get_db] findMaster $target] eq "NULL"} continue
      set setup [get_property $pin slack_max]
      if {$setup ne "INF" && $setup < $setup_floor} continue
      [sta::sta_to_db_inst $cell] swapMaster [[ord::get_db] findMaster $target]
      dict set swaps $inst_name $target
      incr swapped
      break
    }
  }
  puts [format "eco: round %d, %d paths within %.0f ps of hold (%d of them port paths within {%s}), %d cells swapped" \
    $round [llength $path_pins] $hold_margin $port_paths $port_margins $swapped]
  if {!$swapped} break
}
puts "eco: [dict size $swaps] cells on slower threshold voltages"
eco_summary after

# Keep setup and hold
if {[eco_worst max] < 0} {
  eco_fail "setup fails after the swaps"
}
if {[eco_worst min] < 0} {
  eco_fail "hold fails after the swaps"
}

# Write the ECO variant
# The flow's stage SDC stays, as the constraints are unchanged.
log_cmd write_db [file join $::env(RESULTS_DIR) 6_1_fill.odb]
file copy -force [file join $base_results 6_final.sdc] [file join $::env(RESULTS_DIR) 6_1_fill.sdc]
file copy -force [file join $base_results 6_final.sdc] [file join $::env(RESULTS_DIR) 6_final.sdc]
set channel [open [file join $::env(REPORTS_DIR) 6_eco.rpt] w]
puts $channel "ECO of $base_odb: $::clock_skew_steps clock cell steps, [dict size $slew_drivers] swaps for slew, $setup_swaps swaps for setup, [dict size $swaps] threshold voltage swaps for hold, edge rails joined"
dict for {name master} $swaps {
  puts $channel "$name $master"
}
close $channel
puts "eco: done in [expr {[clock seconds] - $start}] s"
