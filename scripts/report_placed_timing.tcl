# Placed timing at one corner

# Read one corner's libraries
set corner $::env(TIMING_CORNER)
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}

read_db $::env(TIMING_DB)
read_sdc $::env(TIMING_SDC)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# Summarize
puts "timing: $::env(TIMING_DB) at $corner with $::env(TIMING_SDC)"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# List the worst endpoints and paths
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1

# Count cells by threshold voltage
set counts {L 0 R 0 SL 0}
set area 0.0
set total 0
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match "TAPCELL*" [$master getName]]} continue
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} {
    dict incr counts $flavour
  }
  incr total
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double([$block getDbUnitsPerMicron]) ** 2}]
}
puts [format "cells: %d logic cells, %.0f um2; LVT %d, RVT %d, SLVT %d (%.1f%% SLVT)" $total $area \
  [dict get $counts L] [dict get $counts R] [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / max(1, $total)}]]
