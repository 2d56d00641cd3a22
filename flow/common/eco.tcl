# Post-route ECO

source $::env(SCRIPTS_DIR)/load.tcl

proc eco_fail {message} {
  utl::error FLW 9060 "eco: $message"
}

# Check the inputs
if {[info exists ::env(ECO_BASE_RESULTS)] && $::env(ECO_BASE_RESULTS) ne ""} {
  set base_results $::env(ECO_BASE_RESULTS)
} else {
  set base_results [file join [file dirname $::env(RESULTS_DIR)] base]
}
foreach name {FLOW_SDC RCX_RULES SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN FILL_CELLS CORNERS} {
  if {![env_var_exists_and_non_empty $name]} {
    eco_fail "$name is not set"
  }
}
set base_odb [file join $base_results 6_final.odb]
foreach path [list $base_odb $::env(FLOW_SDC) $::env(RCX_RULES)] {
  if {![file readable $path]} {
    eco_fail "missing input $path"
  }
}
if {[file normalize $base_results] eq [file normalize $::env(RESULTS_DIR)]} {
  eco_fail "the base and the ECO variant share $base_results"
}
# ECO_REPAIR lists the repairs (design, setup, hold, scan; all by default), and ECO_REROUTE says which
# wires are destroyed before detailed routing: every signal wire (all, the default) or the touched nets'.
set repairs {design setup hold scan}
if {[env_var_exists_and_non_empty ECO_REPAIR]} {
  set repairs $::env(ECO_REPAIR)
}
foreach repair $repairs {
  if {$repair ni {design setup hold scan}} {
    eco_fail "ECO_REPAIR: no repair $repair"
  }
}
set reroute all
if {[env_var_exists_and_non_empty ECO_REROUTE]} {
  set reroute $::env(ECO_REROUTE)
}
if {$reroute ni {all touched}} {
  eco_fail "ECO_REROUTE: $reroute is neither all nor touched"
}
set start [clock seconds]
set_thread_count $::env(NUM_CORES)
puts "eco: $base_odb into $::env(RESULTS_DIR) on $::env(NUM_CORES) threads"

# Read the libraries and the routed database
# The finished database is read, not 5_route.odb, because the final stage's global_connect has
# joined every cell added since the grid, and sign-off reads exactly this layout.
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $base_odb
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
  source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]

# Extract the routed wires and read them at every corner
# The platform has one extraction corner, so each timing corner reads the same SPEF.
# With ECO_EXTRACT = 0 the base's own SPEF is read instead, and the round's result is timed on it: at the
# top, extracting in this session reorders the database's wires, and the GDS writer then merges short
# segments away (flow/btb_top/eco_fix.tcl). The final report extracts the result.
define_process_corner -ext_model_index 0 X
proc eco_extract {name} {
  if {[env_var_exists_and_non_empty ECO_EXTRACT] && !$::env(ECO_EXTRACT)} {
    if {$name ne "before"} {
      return
    }
    set spef [file join $::base_results 6_final.spef]
    if {![file readable $spef]} {
      eco_fail "missing input $spef"
    }
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $spef
    }
    return
  }
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef [file join $::env(OBJECTS_DIR) eco_$name.spef]
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}
eco_extract before

# Read the flow constraints
# Port budgets follow the clock's mean arrival, so the SDC is read once the extracted wires are in.
# The scan inputs' hold is set aside as in the flow's stage constraints, and repaired with its own
# margin below.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set ::scan_flops [get_cells -hierarchical -filter "ref_name =~ SDF*"]
if {[llength $::scan_flops]} {
  set_disable_timing -from CLK -to SI $::scan_flops
}

# Summarize timing and electrical checks
proc eco_picoseconds {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

proc eco_figures {} {
  set figures {}
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    dict set figures setup_$corner [eco_picoseconds [sta::worst_slack_scene $scene max]]
    dict set figures hold_$corner [eco_picoseconds [sta::worst_slack_scene $scene min]]
  }
  if {[llength $::scan_flops]} {
    unset_disable_timing -from CLK -to SI $::scan_flops
    foreach corner $::env(CORNERS) {
      dict set figures scan_hold_$corner [eco_picoseconds [sta::worst_slack_scene [sta::find_scene $corner] min]]
    }
    set_disable_timing -from CLK -to SI $::scan_flops
  }
  # List the violators first, which sets up the checks: the fanout count alone crashes (CheckFanouts)
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  dict set figures slew [sta::max_slew_violation_count]
  dict set figures cap [sta::max_capacitance_violation_count]
  dict set figures fanout [sta::max_fanout_violation_count]
  return $figures
}

proc eco_print {label figures} {
  dict for {name value} $figures {
    puts [format "eco: %-7s %-15s %s" $label $name $value]
  }
}

set before [eco_figures]
eco_print before $before

# Record each cell and each net's pins
proc eco_cells {block} {
  set cells {}
  foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    dict set cells [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
  }
  return $cells
}

proc eco_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return $nets
}

# Remove the fillers
# Fillers stay out of the record, so that a new filler is never taken for a change.
remove_fillers
set old_cells [eco_cells $block]
set old_nets [eco_nets $block]

# Set up global routing as the flow did
if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
  source $::env(FASTROUTE_TCL)
} else {
  set_global_routing_layer_adjustment \
    $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}
source_env_var_if_exists PRE_GLOBAL_ROUTE_TCL
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
log_cmd global_route -start_incremental

# Free the cells that synthesis must not use
set_dont_use $::env(DONT_USE_CELLS)
if {[env_var_exists_and_non_empty REPAIR_FREED_CELLS]} {
  unset_dont_use [get_lib_cells $::env(REPAIR_FREED_CELLS)]
}

# Repair slew, capacitance and fanout
# New and changed nets have no wires until they are routed, so the resizer times them without
# wire (EST-0027), while every other net keeps its extracted parasitics.
if {"design" in $repairs} {
  puts "eco: repairing slew, capacitance and fanout"
  repair_design_helper
}

# Repair setup, then hold
if {"setup" in $repairs} {
  puts "eco: repairing setup with $::env(SETUP_SLACK_MARGIN) ps in hand"
  repair_timing_helper -setup
}
if {"hold" in $repairs} {
  puts "eco: repairing hold with $::env(HOLD_SLACK_MARGIN) ps in hand"
  repair_timing_helper -hold
}

# Repair the scan inputs' hold with their own margin
if {"scan" in $repairs && [llength $::scan_flops] && [env_var_exists_and_non_empty SCAN_HOLD_SLACK_MARGIN]} {
  puts "eco: repairing scan input hold with $::env(SCAN_HOLD_SLACK_MARGIN) ps in hand"
  unset_disable_timing -from CLK -to SI $::scan_flops
  repair_timing -hold -hold_margin $::env(SCAN_HOLD_SLACK_MARGIN) -verbose
  set_disable_timing -from CLK -to SI $::scan_flops
}

# Count the changed cells
set added 0
set resized 0
set removed 0
set frozen {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $old_cells $name]} {
    incr added
  } elseif {[lindex [dict get $old_cells $name] 0] ne [[$inst getMaster] getName]} {
    incr resized
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    lappend frozen $inst
  }
}
dict for {name state} $old_cells {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
set rewired 0
foreach {name pins} [eco_nets $block] {
  if {[dict exists $old_nets $name] && [dict get $old_nets $name] ne $pins} {
    incr rewired
  }
}
set changes [expr {$added + $resized + $removed}]
puts "eco: $added cells added, $resized resized, $removed removed, $rewired nets rewired"

# Write a report of the round
proc eco_report {path lines} {
  set channel [open $path w]
  puts $channel [join $lines "\n"]
  close $channel
}
set report_lines [list "ECO of $base_odb" "" [format "%-15s %10s %10s" figure before after]]

# Keep the base layout when nothing changed
# The variant is then a copy of the base database, so sign-off can always read the ECO variant.
if {$changes == 0 && $rewired == 0} {
  puts "eco: nothing to repair, the ECO variant is a copy of the base"
  file copy -force $base_odb [file join $::env(RESULTS_DIR) 6_1_fill.odb]
  write_sdc -no_timestamp [file join $::env(RESULTS_DIR) 6_1_fill.sdc]
  file copy -force [file join $::env(RESULTS_DIR) 6_1_fill.sdc] [file join $::env(RESULTS_DIR) 6_final.sdc]
  dict for {name value} $before {
    lappend report_lines [format "%-15s %10s %10s" $name $value $value]
  }
  lappend report_lines "" "0 changes: 0 cells added, 0 resized, 0 removed, 0 nets rewired" \
    "detailed route: not run"
  eco_report [file join $::env(REPORTS_DIR) 6_eco.rpt] $report_lines
  puts "eco: 0 changes, done in [expr {[clock seconds] - $start}] s"
  exit 0
}

# Legalize the new and resized cells alone
# Every other cell is locked, so only the repaired cells move.
foreach inst $frozen {
  $inst setPlacementStatus LOCKED
}
log_cmd detailed_placement
foreach inst $frozen {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Find the nets whose pins changed or moved
set new_cells [eco_cells $block]
set touched {}
foreach {name pins} [eco_nets $block] {
  if {![dict exists $old_nets $name] || [dict get $old_nets $name] ne $pins} {
    dict set touched $name 1
    continue
  }
  foreach pin $pins {
    set inst [string range $pin 0 [expr {[string last / $pin] - 1}]]
    if {[dict get $old_cells $inst] ne [dict get $new_cells $inst]} {
      dict set touched $name 1
      break
    }
  }
}
puts "eco: [dict size $touched] nets touched"

# Destroy every signal wire and keep the guides, or the touched nets' wires alone
# This router rebuilds every net from its guides and keeps the wires it finds as obstacles. On the bank, a
# round that destroyed the touched nets' wires alone ended its first pass with 491,399 violations and
# crashed (checkConnectivity), so the bank is routed again from the guides. The top, whose detailed route
# takes two hours, reroutes the touched nets alone.
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {$reroute eq "touched" && ![dict exists $touched [$net getName]]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco: $destroyed wires destroyed"

# Route the touched nets globally
log_cmd global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# Route in detail with the flow's settings
set route_args ""
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
append route_args " -verbose 1"
if {[env_var_exists_and_non_empty DETAILED_ROUTE_ARGS]} {
  set route_args $::env(DETAILED_ROUTE_ARGS)
}
set drc_report [file join $::env(REPORTS_DIR) 6_eco_drc.rpt]
set route_args [concat [list -output_drc $drc_report -output_maze [file join $::env(RESULTS_DIR) maze.log]] \
  $route_args]
set route_start [clock seconds]
log_cmd detailed_route {*}$route_args

# Repair antennas as the flow does
if {!$::env(SKIP_ANTENNA_REPAIR_POST_DRT) && [env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_DRT]} {
  set iteration 0
  while {$iteration < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) && [check_antennas]} {
    repair_antennas
    detailed_route {*}$route_args
    incr iteration
  }
}
check_antennas -report_file [file join $::env(REPORTS_DIR) 6_eco_antennas.log]
set route_time [expr {[clock seconds] - $route_start}]

# Count the violations left by the router
set violations 0
set channel [open $drc_report]
foreach line [split [read $channel] "\n"] {
  if {[string match "violation type:*" $line]} {
    incr violations
  }
}
close $channel
puts "eco: detailed route left $violations violations in $route_time s"
if {$violations > 0} {
  eco_fail "detailed route left $violations violations, see $drc_report"
}
if {![design_is_routed]} {
  eco_fail "some nets are not routed"
}

# Fill the rows and join the supplies
log_cmd filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Time the routed result
eco_extract after
set after [eco_figures]
eco_print after $after

# Write the ECO variant
# 6_final.sdc is the constraints of this round, as the flow's is a copy of 5_route.sdc.
log_cmd write_db [file join $::env(RESULTS_DIR) 6_1_fill.odb]
write_sdc -no_timestamp [file join $::env(RESULTS_DIR) 6_1_fill.sdc]
file copy -force [file join $::env(RESULTS_DIR) 6_1_fill.sdc] [file join $::env(RESULTS_DIR) 6_final.sdc]

dict for {name value} $before {
  lappend report_lines [format "%-15s %10s %10s" $name $value [dict get $after $name]]
}
lappend report_lines "" \
  "$changes changes: $added cells added, $resized resized, $removed removed, $rewired nets rewired" \
  "nets rerouted: [dict size $touched], wires destroyed: $destroyed" \
  "detailed route: $violations violations, $route_time s"
eco_report [file join $::env(REPORTS_DIR) 6_eco.rpt] $report_lines
puts [join $report_lines "\n"]
puts "eco: done in [expr {[clock seconds] - $start}] s"
