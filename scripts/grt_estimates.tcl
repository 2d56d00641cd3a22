# Estimates of a globally routed top, for comparing floorplan and flow changes before detailed routing
#
# Usage: ESTIMATE_RESULTS=<results folder holding 5_1_grt.odb and 5_1_grt.sdc> BANK_VIEWS=<bank views folder>
#        PLATFORM_DIR=$FLOW_HOME/platforms/asap7 openroad -no_init -exit scripts/grt_estimates.tcl
#
# Reads the database with the slow corner's libraries, estimates parasitics on the global routes and prints:
# the slew violators at the 320 ps limit and at 256 ps (the flow's 20% margin), the slew at the loads of
# ESTIMATE_PINS, the latest arrival at the clk registers of the top and their spread, the worst setup and
# hold slack, and the extent of the supply nets' shapes against the die. Every figure is an estimate.

foreach name {ESTIMATE_RESULTS BANK_VIEWS PLATFORM_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "estimates: ERROR: $name is not set"
    exit 1
  }
}
set results $::env(ESTIMATE_RESULTS)
foreach file [list $results/5_1_grt.odb $results/5_1_grt.sdc $::env(BANK_VIEWS)/btb_bank_slow.lib] {
  if {![file readable $file]} {
    puts "estimates: ERROR: $file missing"
    exit 1
  }
}
set pins [expr {[info exists ::env(ESTIMATE_PINS)] ? $::env(ESTIMATE_PINS) : {}}]

foreach lib [glob $::env(PLATFORM_DIR)/lib/NLDM/*SS*.lib*] {
  read_liberty $lib
}
read_liberty $::env(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
read_liberty $::env(BANK_VIEWS)/btb_bank_slow.lib
read_db $results/5_1_grt.odb
read_sdc $results/5_1_grt.sdc
source flow/common/wire_rc.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

puts "estimates: $results/5_1_grt.odb"
puts "estimates: slew violators at 320 ps: [sta::max_slew_violation_count]"
set_max_transition 256 [current_design]
puts "estimates: slew violators at 256 ps: [sta::max_slew_violation_count]"
foreach name $pins {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    puts "estimates: ERROR: pin $name not found"
    exit 1
  }
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
  puts [format "estimates: slew at %s %.1f ps, driven by %s" $name [expr {[get_property $pin slew_max]}] \
    [get_full_name $driver]]
}

# Clock arrival at the top's registers of clk
set low 1e9
set high -1e9
set count 0
foreach pin [get_pins -hierarchical */CLK] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {![string match *DFF* $cell] && ![string match SDF* $cell]} continue
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 0 || [get_name [lindex $clocks 0]] ne "clk"} continue
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF"} continue
  incr count
  set low [expr {min($low, $arrival)}]
  set high [expr {max($high, $arrival)}]
}
if {$count == 0} {
  puts "estimates: ERROR: no clk register found"
  exit 1
}
puts [format "estimates: clk registers of the top %d, arrival %.1f to %.1f ps at SS (spread %.1f ps)" \
  $count $low $high [expr {$high - $low}]]
puts [format "estimates: worst setup slack %.1f ps, worst hold slack %.1f ps at SS" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]

# Extent of the supply shapes
set block [ord::get_db_block]
set die [$block getDieArea]
set x0 1e12
set y0 1e12
set x1 -1e12
set y1 -1e12
set shapes 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      incr shapes
      set x0 [expr {min($x0, [$box xMin])}]
      set y0 [expr {min($y0, [$box yMin])}]
      set x1 [expr {max($x1, [$box xMax])}]
      set y1 [expr {max($y1, [$box yMax])}]
    }
  }
}
if {$shapes == 0} {
  puts "estimates: ERROR: no supply shapes"
  exit 1
}
puts [format "estimates: %d supply shapes from (%.3f, %.3f) to (%.3f, %.3f) um, die (%.3f, %.3f) to (%.3f, %.3f) um" \
  $shapes [expr {$x0 / 1000.0}] [expr {$y0 / 1000.0}] [expr {$x1 / 1000.0}] [expr {$y1 / 1000.0}] \
  [expr {[$die xMin] / 1000.0}] [expr {[$die yMin] / 1000.0}] [expr {[$die xMax] / 1000.0}] \
  [expr {[$die yMax] / 1000.0}]]
