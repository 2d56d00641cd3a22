# Physical targets check

set misses 0
set checked 0

proc judge {condition name figure bar} {
  global checked misses
  incr checked
  if {[uplevel 1 [list expr $condition]]} {
    puts "check: PASS  $name  $figure  $bar"
  } else {
    incr misses
    puts "check: MISS  $name  $figure  $bar"
  }
}

proc report {name figure} {
  puts "check: REPORT  $name  $figure  no bar"
}

proc abort {message} {
  puts "check: cannot run: $message"
  puts "check: FAIL"
  exit 1
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc short_name {inst} {
  return [regsub {\.u_macro$} [string map {\\ {}} [$inst getName]] {}]
}

# Read a bar from the environment, which may only tighten the specification's
proc bar {variable default} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    return $default
  }
  set value $::env($variable)
  if {![string is double -strict $value]} {
    abort "$variable is not a number: $value"
  }
  if {$default ne "" && $value > $default} {
    abort "$variable = $value would loosen the specification's $default"
  }
  puts "check: $variable = $value from the environment"
  return $value
}

# Targets of each level
# slvt: largest SLVT share in percent; memories: macros expected in the bank; banks: bank
# instances expected at the top; column: narrowest column of rows between the banks of a row in um.
set targets {
  btb_bank {slvt 35.0 memories 6}
  btb_top {slvt 35.0 banks 4 bank_master btb_bank column 50.0}
}

# Read the database
if {![info exists ::env(PHYSICAL_DB)] || $::env(PHYSICAL_DB) eq ""} {
  abort "PHYSICAL_DB is not set"
}
set database $::env(PHYSICAL_DB)
if {![file isfile $database]} {
  abort "no database $database"
}
puts "check: reading $database"
if {[catch {read_db $database} error]} {
  abort "reading $database: $error"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  abort "no block in $database"
}
set dbu [$block getDbUnitsPerMicron]
set design [$block getName]
if {![dict exists $targets $design]} {
  abort "no targets for $design"
}
set target [dict get $targets $design]
puts "check: $design"

# Find the SLVT library
set slvt_masters 0
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {_ASAP7_75t_SL$} [$master getName]]} {
      incr slvt_masters
    }
  }
}
if {!$slvt_masters} {
  abort "no SLVT library loaded"
}
if {[info exists ::env(ASAP7_USE_VT)]} {
  puts "check: flow threshold voltages $::env(ASAP7_USE_VT), $slvt_masters SLVT cells in the libraries"
}

# Sort the cells
# Fill, decap and tap cells carry no logic, so they count neither toward the SLVT share nor the logic area.
puts "check: cells"
set macros {}
set count {}
set area {}
foreach kind {logic fill tap} {
  foreach vt {L R SL other} {
    dict set count $kind $vt 0
    dict set area $kind $vt 0.0
  }
}
set logic_boxes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  set name [$master getName]
  set type [$master getType]
  if {$type eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} $name]} {
    set kind fill
  } elseif {$type in {CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* $type] || [regexp {^TAPCELL} $name]} {
    set kind tap
  } else {
    set kind logic
  }
  if {![regexp {_ASAP7_75t_(SL|L|R)$} $name -> vt]} {
    set vt other
  }
  set cell_area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  dict set count $kind $vt [expr {[dict get $count $kind $vt] + 1}]
  dict set area $kind $vt [expr {[dict get $area $kind $vt] + $cell_area}]
  if {$kind eq "logic"} {
    set box [$inst getBBox]
    lappend logic_boxes [list [$box yMin] [$box yMax] $cell_area]
  }
}

proc total {table kind} {
  return [tcl::mathop::+ {*}[dict values [dict get $table $kind]]]
}

set logic_cells [total $count logic]
set logic_area [total $area logic]
set fill_area [total $area fill]
set tap_area [total $area tap]
if {!$logic_cells} {
  abort "no logic cells in $database"
}
puts [format "check: %d logic cells, %.0f um2: LVT %d, RVT %d, SLVT %d, other %d" $logic_cells $logic_area \
  [dict get $count logic L] [dict get $count logic R] [dict get $count logic SL] [dict get $count logic other]]
puts [format "check: not logic, left out: %d fill and decap cells (%d SLVT), %.0f um2, and %d tap cells, %.0f um2" \
  [total $count fill] [dict get $count fill SL] $fill_area [total $count tap] $tap_area]

# Count the memories of the bank, or the banks at the top
puts "check: macros"
if {$design eq "btb_bank"} {
  set expected [dict get $target memories]
  judge {[llength $macros] == $expected} "memories in the bank" "[llength $macros] found" "$expected expected"
} else {
  set banks {}
  foreach macro $macros {
    if {[[$macro getMaster] getName] eq [dict get $target bank_master]} {
      lappend banks $macro
    }
  }
  set expected [dict get $target banks]
  judge {[llength $banks] == $expected} "banks at the top" "[llength $banks] found" "$expected expected"
}

# SLVT share
puts "check: SLVT share"
set max_slvt [bar PHYSICAL_MAX_SLVT [dict get $target slvt]]
set slvt_cells [dict get $count logic SL]
set slvt_area [dict get $area logic SL]
set cell_share [expr {100.0 * $slvt_cells / $logic_cells}]
set area_share [expr {100.0 * $slvt_area / $logic_area}]
judge {$cell_share <= $max_slvt} "SLVT share of logic cells" \
  [format "%.1f%% (%d of %d)" $cell_share $slvt_cells $logic_cells] [format "at most %.0f%%" $max_slvt]
judge {$area_share <= $max_slvt} "SLVT share of logic cell area" \
  [format "%.1f%% (%.0f of %.0f um2)" $area_share $slvt_area $logic_area] [format "at most %.0f%%" $max_slvt]
judge {[dict get $count logic other] == 0} "logic cells of no known threshold voltage" \
  [dict get $count logic other] "none"

# Rows' free area
# Rows are cut around the macros, but any part of a row that a macro still covers is taken off.
puts "check: utilization"
set macro_boxes {}
foreach macro $macros {
  set box [$macro getBBox]
  lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  set free [expr {double($x1 - $x0) * ($y1 - $y0)}]
  foreach macro_box $macro_boxes {
    lassign $macro_box macro_x0 macro_y0 macro_x1 macro_y1
    set overlap_x [expr {min($x1, $macro_x1) - max($x0, $macro_x0)}]
    set overlap_y [expr {min($y1, $macro_y1) - max($y0, $macro_y0)}]
    if {$overlap_x > 0 && $overlap_y > 0} {
      set free [expr {$free - double($overlap_x) * $overlap_y}]
    }
  }
  lappend rows [list $y0 $y1 [expr {$free / $dbu / $dbu}]]
}
if {![llength $rows]} {
  abort "no rows in $database"
}
set row_area [tcl::mathop::+ {*}[lmap row $rows {lindex $row 2}]]
if {$row_area <= 0} {
  abort "the rows have no free area"
}

set max_utilization [bar PHYSICAL_MAX_UTILIZATION ""]
proc utilization {name cells rows_free} {
  set figure [format "%.1f%% (%.0f of %.0f um2)" [expr {100.0 * $cells / $rows_free}] $cells $rows_free]
  if {$::max_utilization eq ""} {
    report $name $figure
  } else {
    judge {100.0 * $cells / $rows_free <= $::max_utilization} $name $figure [format "at most %.1f%%" $::max_utilization]
  }
}
utilization "utilization of the rows, logic" $logic_area $row_area
report "utilization of the rows, logic and taps" \
  [format "%.1f%%" [expr {100.0 * ($logic_area + $tap_area) / $row_area}]]
report "utilization of the rows, with fill and decap" \
  [format "%.1f%%" [expr {100.0 * ($logic_area + $tap_area + $fill_area) / $row_area}]]

# Find the spine between the two rows of banks
if {$design eq "btb_top"} {
  set die [$block getDieArea]
  set middle [expr {([$die yMin] + [$die yMax]) / 2}]
  set spine_y0 ""
  set spine_y1 ""
  foreach bank $banks {
    set box [$bank getBBox]
    if {[$box yMax] <= $middle && ($spine_y0 eq "" || [$box yMax] > $spine_y0)} {
      set spine_y0 [$box yMax]
    } elseif {[$box yMin] >= $middle && ($spine_y1 eq "" || [$box yMin] < $spine_y1)} {
      set spine_y1 [$box yMin]
    }
  }
  if {$spine_y0 eq "" || $spine_y1 eq ""} {
    judge 0 "spine between the bank rows" "not found" "banks north and south of the die's middle"
    set spine_y0 [$die yMin]
    set spine_y1 [$die yMax]
  }

  # Utilization of the spine's rows
  set spine_rows 0
  set spine_free 0.0
  foreach row $rows {
    lassign $row y0 y1 free
    if {$y0 >= $spine_y0 && $y1 <= $spine_y1} {
      incr spine_rows
      set spine_free [expr {$spine_free + $free}]
    }
  }
  set spine_logic 0.0
  foreach cell $logic_boxes {
    lassign $cell y0 y1 cell_area
    if {$y0 >= $spine_y0 && $y1 <= $spine_y1} {
      set spine_logic [expr {$spine_logic + $cell_area}]
    }
  }
  if {$spine_free <= 0} {
    abort "no rows in the spine"
  }
  puts [format "check: spine from y %.2f to %.2f um, %d of %d rows, %.0f of %.0f um2 of logic" [um $spine_y0] \
    [um $spine_y1] $spine_rows [llength $rows] $spine_logic $logic_area]
  utilization "utilization of the spine's rows, logic" $spine_logic $spine_free
}

# Channels between the memories of the bank, or between the banks at the top
puts "check: channels"

# Find the edge that holds a macro's signal pins
proc pin_side {inst} {
  set box [$inst getBBox]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend pins [list $x $y]
    }
  }
  if {![llength $pins]} {
    return ""
  }
  set x0 [tcl::mathfunc::min {*}[lmap pin $pins {lindex $pin 0}]]
  set x1 [tcl::mathfunc::max {*}[lmap pin $pins {lindex $pin 0}]]
  set y0 [tcl::mathfunc::min {*}[lmap pin $pins {lindex $pin 1}]]
  set y1 [tcl::mathfunc::max {*}[lmap pin $pins {lindex $pin 1}]]
  if {$x1 - [$box xMin] <= $::dbu} {
    return west
  } elseif {[$box xMax] - $x0 <= $::dbu} {
    return east
  } elseif {$y1 - [$box yMin] <= $::dbu} {
    return south
  } elseif {[$box yMax] - $y0 <= $::dbu} {
    return north
  }
  return ""
}

# Find the nearest of some macros on one side of a macro, or the core's edge if there is none
proc facing {inst side others} {
  set box [$inst getBBox]
  set core [$::block getCoreArea]
  switch $side {
    west {set gap [expr {[$box xMin] - [$core xMin]}]}
    east {set gap [expr {[$core xMax] - [$box xMax]}]}
    south {set gap [expr {[$box yMin] - [$core yMin]}]}
    north {set gap [expr {[$core yMax] - [$box yMax]}]}
  }
  set nearest ""
  foreach other $others {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {$side in {west east}} {
      if {[$other_box yMin] >= [$box yMax] || [$other_box yMax] <= [$box yMin]} continue
    } elseif {[$other_box xMin] >= [$box xMax] || [$other_box xMax] <= [$box xMin]} {
      continue
    }
    switch $side {
      west {set other_gap [expr {[$box xMin] - [$other_box xMax]}]}
      east {set other_gap [expr {[$other_box xMin] - [$box xMax]}]}
      south {set other_gap [expr {[$box yMin] - [$other_box yMax]}]}
      north {set other_gap [expr {[$other_box yMin] - [$box yMax]}]}
    }
    if {$other_gap >= 0 && ($nearest eq "" || $other_gap < $gap)} {
      set nearest $other
      set gap $other_gap
    }
  }
  return [list $nearest [um $gap]]
}

if {$design eq "btb_bank"} {
  # Report each channel between neighbouring memories, and the one between a memory's pins and the core's edge
  set sides {}
  foreach macro $macros {
    dict set sides $macro [pin_side $macro]
  }
  foreach macro $macros {
    foreach {side opposite} {east west north south} {
      lassign [facing $macro $side $macros] other gap
      if {$other eq ""} continue
      set pins {}
      if {[dict get $sides $macro] eq $side} {
        lappend pins [short_name $macro]
      }
      if {[dict get $sides $other] eq $opposite} {
        lappend pins [short_name $other]
      }
      set facing_pins [expr {[llength $pins] ? "pins of [join $pins { and }]" : "no pins"}]
      report "channel $side of [short_name $macro] to [short_name $other]" [format "%.2f um, %s" $gap $facing_pins]
    }
    set side [dict get $sides $macro]
    if {$side eq ""} continue
    lassign [facing $macro $side $macros] other gap
    if {$other eq ""} {
      report "channel $side of [short_name $macro] to the core's edge" [format "%.2f um, pins of %s" $gap \
        [short_name $macro]]
    }
  }
} else {
  # Judge the column between the banks of each row
  # The column holds the top's rows from edge to edge, so it is no plain channel; it must hold rows and be
  # at least the specification's 50 um wide.
  set min_column [bar PHYSICAL_MIN_COLUMN [dict get $target column]]
  set columns 0
  foreach bank $banks {
    lassign [facing $bank east $banks] other gap
    if {$other eq ""} continue
    incr columns
    set bank_box [$bank getBBox]
    set other_box [$other getBBox]
    set row_area 0.0
    foreach row [$block getRows] {
      set box [$row getBBox]
      set x0 [expr {max([$box xMin], [$bank_box xMax])}]
      set x1 [expr {min([$box xMax], [$other_box xMin])}]
      if {$x1 > $x0 && [$box yMin] >= [$bank_box yMin] && [$box yMax] <= [$bank_box yMax]} {
        set row_area [expr {$row_area + double($x1 - $x0) * ([$box yMax] - [$box yMin]) / $::dbu / $::dbu}]
      }
    }
    judge {$gap >= $min_column} "column between [$bank getName] and [$other getName]" \
      [format "%.2f um" $gap] [format "at least %.1f um" $min_column]
    judge {$row_area > 0} "rows in the column between [$bank getName] and [$other getName]" \
      [format "%.0f um2" $row_area] "rows"
    lassign [facing $bank north $banks] other gap
    if {$other ne ""} {
      report "spine between [$bank getName] and [$other getName]" [format "%.2f um" $gap]
    }
  }
  judge {$columns == $expected / 2} "columns between the banks of a row" "$columns found" \
    "[expr {$expected / 2}] expected"

  # Report the margin between each bank and the macros in front of its ports
  foreach bank $banks {
    set side [pin_side $bank]
    if {$side eq ""} {
      judge 0 "port edge of [$bank getName]" "no signal pins found" "one edge"
      continue
    }
    lassign [facing $bank $side $macros] other gap
    set beyond [expr {$other eq "" ? "the core's edge" : [short_name $other]}]
    report "margin $side of [$bank getName] to $beyond" [format "%.2f um" $gap]
  }
}

puts "check: $checked checks, $misses missed"
if {$misses} {
  puts "check: FAIL"
  exit 1
}
puts "check: PASS"
