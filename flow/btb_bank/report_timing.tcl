# btb_bank timing at one corner

# Read one corner's libraries and the stage's database
set corner $::env(TIMING_CORNER)
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(TIMING_DB)
set stage [string index [file tail $::env(TIMING_DB)] 0]
if {$stage >= 4} {
  set ::clock_tree_built 1
}

# Read the parasitics, then the mode's constraints
# Extracted parasitics come first, as at sign-off. Estimates need the clocks, so they follow the SDC.
source $::env(LAYER_PARASITICS_FILE)
if {[info exists ::env(TIMING_SPEF)] && $::env(TIMING_SPEF) ne ""} {
  read_spef $::env(TIMING_SPEF)
  read_sdc $::env(TIMING_SDC)
} else {
  read_sdc $::env(TIMING_SDC)
  estimate_parasitics -placement
}
puts "timing: $::env(TIMING_DB) at $corner with $::env(TIMING_SDC)"

# Summarize slack, clock and checks
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
puts [format "timing: mean clock arrival %.1f ps" [mean_clock_arrival clk]]
set registers {}
set memories {}
foreach pin [all_registers -clock_pins] {
  if {![string match *u_macro/clk [get_full_name $pin]]} {
    lappend registers [get_property $pin arrival_max_rise]
  }
}
foreach pin [get_pins *u_macro/clk] {
  lappend memories [get_property $pin arrival_max_rise]
}
set registers [lsort -real $registers]
set memories [lsort -real $memories]
puts [format "timing: %d register clock pins from %.1f to %.1f ps, memories from %.1f to %.1f ps" \
  [llength $registers] [lindex $registers 0] [lindex $registers end] [lindex $memories 0] [lindex $memories end]]
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# List the worst endpoints
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay max -fields {slew cap fanout} -digits 1

# Count hold endpoints under 0 and 15 ps by kind
set kinds {SI memory port other}
set counts {}
with_output_to_variable endpoints {
  report_checks -path_delay min -group_path_count 100000 -endpoint_path_count 1 -format end -slack_max 15 -digits 1
}
foreach line [split $endpoints "\n"] {
  if {![regexp {^(\S+) .*\s(-?[0-9.]+) \((VIOLATED|MET)\)} $line -> endpoint slack]} continue
  if {[string match */SI $endpoint]} {
    set kind SI
  } elseif {[string match *u_macro/* $endpoint]} {
    set kind memory
  } elseif {![string match */* $endpoint]} {
    set kind port
  } else {
    set kind other
  }
  foreach margin {0 15} {
    if {$slack < $margin} {
      dict incr counts $margin,$kind
    }
  }
}
foreach margin {0 15} {
  set line "timing: hold endpoints under $margin ps:"
  foreach kind $kinds {
    append line " $kind [expr {[dict exists $counts $margin,$kind] ? [dict get $counts $margin,$kind] : 0}]"
  }
  puts $line
}

# Count cells by threshold voltage
set counts {L 0 R 0 SL 0}
set area 0.0
set total 0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} {
    dict incr counts $flavour
  }
  incr total
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "timing: %d cells, %.0f um2; LVT %d, RVT %d, SLVT %d (%.1f%% SLVT)" $total $area \
  [dict get $counts L] [dict get $counts R] [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / max(1, $total)}]]
