# Floorplan and scan check

set misses 0
set checked 0

proc pass {message} {
  global checked
  incr checked
  puts "check: pass  $message"
}

proc miss {message} {
  global checked misses
  incr checked
  incr misses
  puts "check: MISS  $message"
}

proc verdict {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    pass $message
  } else {
    miss $message
  }
}

proc abort {message} {
  puts "check: cannot run: $message"
  exit 1
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# Targets of each level
# die: outline in um; min_channel: open core in front of a macro's pins; max_plain_channel: widest gap
# between two macros with no rows between them; orients: allowed orientations by master; banks: name,
# orientation and corner; register_files: name pattern, side of the spine and count; pins: port
# pattern, edge and zone, first match wins; zone_margins: how far a zone's pins stay inside the banks' edges;
# window_short: how far the south port window may end short of the east edge; fill_bus: port
# patterns, pin layers and the M6 strap period; scan_chains: scan input, scan output and the clock
# port of the chain's flops.
set targets {
  btb_bank {
    die {72.036 181.44}
    min_routing_layer M2
    max_free_density 0.65
    min_channel 6.0
    max_plain_channel 12.0
    orients {{fakeram* {R0 MX MY R180}}}
    pins {{* south}}
    window_short 0.6
    clock_pin clk
    clock_anchor window
    scan_chains {{scan_in[0] scan_out[0] clk} {scan_in[1] scan_out[1] clk}}
  }
  btb_top {
    die {198.99 397.98}
    min_routing_layer M2
    max_free_density 0.65
    min_channel 8.0
    max_plain_channel 12.0
    orients {{fakeregfile_64x64 {R0 MY}}}
    banks {{u_bank0 R0 north west} {u_bank1 MY north east} {u_bank2 MX south west} {u_bank3 R180 south east}}
    bank_master btb_bank
    corner_tolerance 0.048
    min_column 50.0
    register_files {{*u_lookup* north 5} {*u_victim* south 5}}
    pins {{fetch_* north column} {retire_* south column} {apb_* south column} {presetn south column}
          {clk south column} {rst_n south column} {pclk south column} {scan_* south column}
          {fill_in_* west spine} {fill_out_* east spine}}
    zone_margins {column 1.08 spine 0.54}
    fill_bus {{fill_in_* fill_out_*} {M6 M4} 5.4}
    clock_pin clk
    clock_anchor column
    clock_window 10.0
    scan_chains {{scan_in[8] scan_out[8] clk} {scan_in[9] scan_out[9] clk} {scan_in[10] scan_out[10] pclk}}
  }
}

# Read the database and the flow's settings
# The flow's run target puts its settings in the environment. Anything unread ends the check as a failure.
foreach name {CHECK_DB MAX_ROUTING_LAYER MIN_ROUTING_LAYER MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    abort "$name is not set"
  }
}
if {[catch {read_db $::env(CHECK_DB)} error]} {
  abort "reading $::env(CHECK_DB): $error"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  abort "no block in $::env(CHECK_DB)"
}
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set design [$block getName]
if {![dict exists $targets $design]} {
  abort "no targets for $design"
}
set target [dict get $targets $design]
puts "check: $design in $::env(CHECK_DB)"

# Read the specification's layers
set limits_file signoff/$design.limits.toml
if {[catch {open $limits_file} channel]} {
  abort "reading $limits_file: $channel"
}
set limits [read $channel]
close $channel
if {![regexp {(?n)^\s*top_layer\s*=\s*"(\w+)"} $limits -> top_layer] ||
    ![regexp {(?n)^\s*top_supply_layer\s*=\s*"(\w+)"} $limits -> top_supply_layer]} {
  abort "$limits_file has no top_layer or top_supply_layer"
}

proc layer_level {name} {
  set layer [$::tech findLayer $name]
  if {$layer eq "NULL"} {
    abort "no layer $name"
  }
  return [$layer getRoutingLevel]
}

# Routing layers
puts "check: routing layers"
set min_layer [dict get $target min_routing_layer]
verdict {$::env(MIN_ROUTING_LAYER) eq $min_layer && $::env(MAX_ROUTING_LAYER) eq $top_layer} \
  "routing layers $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), planned $min_layer to the specification's $top_layer"
set top_level [layer_level $top_layer]
set supply_level [layer_level $top_supply_layer]
set high_nets {}

# Read routed wires through the decoder, because a wire gives Tcl no list of its shapes
set decoder [odb::dbWireDecoder]
set segment_opcodes {}
foreach name {PATH JUNCTION SHORT VWIRE POINT POINT_EXT RECT} {
  lappend segment_opcodes [set odb::dbWireDecoder_$name]
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $supply_level} {
          dict set high_nets $net 1
        }
      }
    }
  } elseif {[$net getWire] ne "NULL"} {
    $decoder begin [$net getWire]
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode in $segment_opcodes && [[$decoder getLayer] getRoutingLevel] > $top_level} {
        dict set high_nets $net 1
        break
      }
    }
  }
}
verdict {[dict size $high_nets] == 0} \
  "no wire above $top_layer ($top_supply_layer for supplies): found on [dict size $high_nets] nets"

# Die, core and utilization
puts "check: die and utilization"
set die [$block getDieArea]
set core [$block getCoreArea]
set grid [$tech getManufacturingGrid]
lassign [dict get $target die] plan_width plan_height
set width [um [$die dx]]
set height [um [$die dy]]
verdict {abs($width - $plan_width) < 0.5 * $grid / $dbu && abs($height - $plan_height) < 0.5 * $grid / $dbu} \
  [format "die %.3f x %.3f um, planned %.3f x %.3f" $width $height $plan_width $plan_height]

set macros {}
set macro_area 0.0
set cell_area 0.0
set cells 0
set fill_cells 0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {![$inst isPlaced]} {
    incr unplaced
  }
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_SPACER"} {
    incr fill_cells
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
verdict {$unplaced == 0} "every instance placed: $unplaced unplaced"

set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
verdict {$row_area > 0} "rows in the core: [llength [$block getRows]]"
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
set free_density [expr {$row_area > 0 ? $cell_area / $row_area : 1.0}]
puts [format "check: %d cells, %.0f um2 of cells, %.0f um2 of macros, core %.0f um2, utilization %.1f%%" \
  $cells $cell_area $macro_area $core_area [expr {100 * $utilization}]]
if {$fill_cells} {
  puts "check: $fill_cells fill and decap cells left out"
}
verdict {$free_density <= [dict get $target max_free_density]} \
  [format "cells fill %.1f%% of the rows, at most %.0f%%" [expr {100 * $free_density}] \
  [expr {100 * [dict get $target max_free_density]}]]

# Macros: inside the core, apart, on the grid, turned as planned, halos clear, pins toward a channel
puts "check: macros"
set halo_x [expr {int($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y [expr {int($::env(MACRO_ROWS_HALO_Y) * $dbu)}]

# Tell whether a pin centre lies on a track of its layer
proc on_track {layer x y} {
  set track_grid [$::block findTrackGrid $layer]
  if {$track_grid eq "NULL"} {
    return 0
  }
  if {[$layer getDirection] eq "HORIZONTAL"} {
    return [expr {$y in [$track_grid getGridY]}]
  }
  return [expr {$x in [$track_grid getGridX]}]
}

set macro_boxes {}
foreach macro $macros {
  set box [$macro getBBox]
  dict set macro_boxes $macro [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  # The top's banks stand flush with the die's corners, past the core's inset rows at the north and south
  # edges, so each must lie inside the die. Every other macro must lie inside the core.
  set region $core
  set region_name core
  if {[dict exists $target bank_master] && [[$macro getMaster] getName] eq [dict get $target bank_master]} {
    set region $die
    set region_name die
  }
  set inside [expr {[$box xMin] >= [$region xMin] && [$box yMin] >= [$region yMin] &&
                    [$box xMax] <= [$region xMax] && [$box yMax] <= [$region yMax]}]
  verdict {$inside && [$macro getPlacementStatus] in {FIRM LOCKED COVER}} "$name fixed inside the $region_name"
  verdict {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0} "$name on the manufacturing grid"

  set master_name [[$macro getMaster] getName]
  foreach rule [dict get $target orients] {
    lassign $rule pattern allowed
    if {[string match $pattern $master_name]} {
      verdict {[$macro getOrient] in $allowed} "$name turned [$macro getOrient], one of $allowed"
      break
    }
  }

  foreach other $macros {
    if {$other eq $macro} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      miss "$name overlaps [$other getName]"
    }
  }

  # Find the pins' edge and their tracks
  set pins_box {}
  set pin_points {}
  set off_track 0
  foreach iterm [$macro getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} continue
    set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    if {![on_track $layer $x $y]} {
      incr off_track
    }
    lappend pin_points [list $x $y]
    if {![llength $pins_box]} {
      set pins_box [list $x $y $x $y]
    }
    lassign $pins_box x0 y0 x1 y1
    set pins_box [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
  }
  if {![llength $pins_box]} {
    miss "$name has no signal pins to read"
    continue
  }
  verdict {$off_track == 0} "$name pins on their tracks: $off_track off track"

  lassign $pins_box x0 y0 x1 y1
  set reach $dbu
  if {$x1 - [$box xMin] <= $reach} {
    set side west
  } elseif {[$box xMax] - $x0 <= $reach} {
    set side east
  } elseif {$y1 - [$box yMin] <= $reach} {
    set side south
  } elseif {[$box yMax] - $y0 <= $reach} {
    set side north
  } else {
    miss "$name has pins on more than one edge"
    continue
  }

  # Measure the open core in front of each pin
  # A block's ports can take part of its edge only, so whatever stands beside them does not count.
  switch $side {
    west {set edge_channel [expr {[$box xMin] - [$core xMin]}]}
    east {set edge_channel [expr {[$core xMax] - [$box xMax]}]}
    south {set edge_channel [expr {[$box yMin] - [$core yMin]}]}
    north {set edge_channel [expr {[$core yMax] - [$box yMax]}]}
  }
  set min_channel [expr {[dict get $target min_channel] * $dbu}]
  set channel $edge_channel
  set narrow 0
  foreach point $pin_points {
    lassign $point x y
    set open $edge_channel
    foreach other $macros {
      if {$other eq $macro} continue
      lassign [dict get $macro_boxes $other] other_x0 other_y0 other_x1 other_y1
      if {$side in {west east}} {
        if {$other_y0 >= $y || $other_y1 <= $y} continue
      } elseif {$other_x0 >= $x || $other_x1 <= $x} {
        continue
      }
      switch $side {
        west {set gap [expr {[$box xMin] - $other_x1}]}
        east {set gap [expr {$other_x0 - [$box xMax]}]}
        south {set gap [expr {[$box yMin] - $other_y1}]}
        north {set gap [expr {$other_y0 - [$box yMax]}]}
      }
      if {$gap >= 0 && $gap < $open} {
        set open $gap
      }
    }
    if {$open < $min_channel} {
      incr narrow
    }
    set channel [expr {min($channel, $open)}]
  }
  verdict {[um $channel] >= [dict get $target min_channel]} \
    [format "%s (%s) faces %s onto %.1f um of open core, %d of %d pins nearer than %.1f um" $name \
    [$macro getOrient] $side [um $channel] $narrow [llength $pin_points] [dict get $target min_channel]]
}

set in_halo 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set macro_box [$macro getBBox]
    if {[$box xMin] < [$macro_box xMax] + $halo_x && [$macro_box xMin] - $halo_x < [$box xMax] &&
        [$box yMin] < [$macro_box yMax] + $halo_y && [$macro_box yMin] - $halo_y < [$box yMax]} {
      incr in_halo
      break
    }
  }
}
verdict {$in_halo == 0} "no cell within the macro halos ($::env(MACRO_ROWS_HALO_X) x $::env(MACRO_ROWS_HALO_Y) um): $in_halo found"

# Plain channels between macros
# Each pair of macros that face each other is measured across the stretch where both overlap. Rows and
# any third macro fill the gap, and the widest stretch that nothing fills is a plain channel. Gaps to
# the die's edge, and the strip outside the core along it, are not counted.
puts "check: plain channels"
set fillers {}
set row_height 0
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend fillers [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {$row_height == 0 || [$box dy] < $row_height} {
    set row_height [$box dy]
  }
}

# Take a third macro with its halo, where rows are cut by design
foreach macro $macros {
  lassign [dict get $macro_boxes $macro] x0 y0 x1 y1
  lappend fillers [list [expr {$x0 - $halo_x}] [expr {$y0 - $halo_y}] [expr {$x1 + $halo_x}] [expr {$y1 + $halo_y}] $macro]
}

# Find the longest stretch of low to high that no interval covers
proc longest_empty {intervals low high} {
  set longest 0
  set reached $low
  foreach interval [lsort -integer -index 0 $intervals] {
    lassign $interval start end
    if {$start > $reached} {
      set longest [expr {max($longest, $start - $reached)}]
    }
    set reached [expr {max($reached, $end)}]
  }
  return [expr {max($longest, $high - $reached)}]
}

set max_plain [expr {[dict get $target max_plain_channel] * $dbu}]
set widest 0
set widest_pair ""
set wide_pairs 0
set facing 0
for {set first 0} {$first < [llength $macros]} {incr first} {
  for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
    set macro_a [lindex $macros $first]
    set macro_b [lindex $macros $second]
    lassign [dict get $macro_boxes $macro_a] ax0 ay0 ax1 ay1
    lassign [dict get $macro_boxes $macro_b] bx0 by0 bx1 by1

    # Set the gap's direction: along runs from one macro to the other, across spans their overlap
    set across0 [expr {max($ax0, $bx0)}]
    set across1 [expr {min($ax1, $bx1)}]
    if {$across1 > $across0 && ($ay1 < $by0 || $by1 < $ay0)} {
      set vertical 1
      set along0 [expr {min($ay1, $by1)}]
      set along1 [expr {max($ay0, $by0)}]
    } else {
      set across0 [expr {max($ay0, $by0)}]
      set across1 [expr {min($ay1, $by1)}]
      if {!($across1 > $across0 && ($ax1 < $bx0 || $bx1 < $ax0))} continue
      set vertical 0
      set along0 [expr {min($ax1, $bx1)}]
      set along1 [expr {max($ax0, $bx0)}]
    }
    # The core's inset rows at the die's edge belong to the edge, not to the channel
    if {$vertical} {
      set across0 [expr {max($across0, [$core xMin])}]
      set across1 [expr {min($across1, [$core xMax])}]
    } else {
      set across0 [expr {max($across0, [$core yMin])}]
      set across1 [expr {min($across1, [$core yMax])}]
    }
    incr facing

    # Gather what fills the gap, as across and along intervals
    set spans {}
    set cuts [list $across0 $across1]
    foreach filler $fillers {
      lassign $filler x0 y0 x1 y1 owner
      if {$owner eq $macro_a || $owner eq $macro_b} continue
      if {$vertical} {
        set span [list $x0 $x1 $y0 $y1 $owner]
      } else {
        set span [list $y0 $y1 $x0 $x1 $owner]
      }
      lassign $span c0 c1 a0 a1
      if {$c1 <= $across0 || $c0 >= $across1 || $a1 <= $along0 || $a0 >= $along1} continue
      lappend spans $span
      lappend cuts [expr {max($c0, $across0)}] [expr {min($c1, $across1)}]
    }

    # Measure the emptiest slice between neighbouring cuts
    # A slice that a third macro crosses belongs to the pairs on either side of it. A row cut at a
    # halo's edge leaves a strip thinner than a row beside the halo, so thinner slices are skipped.
    set cuts [lsort -integer -unique $cuts]
    set gap 0
    for {set index 1} {$index < [llength $cuts]} {incr index} {
      set low [lindex $cuts [expr {$index - 1}]]
      set high [lindex $cuts $index]
      if {$high - $low < $row_height} continue
      set covering {}
      set crossed 0
      foreach span $spans {
        lassign $span c0 c1 a0 a1 owner
        if {$c0 <= $low && $c1 >= $high} {
          lappend covering [list $a0 $a1]
          if {$owner ne ""} {
            set crossed 1
            break
          }
        }
      }
      if {$crossed} continue
      set gap [expr {max($gap, [longest_empty $covering $along0 $along1])}]
    }
    if {$gap > $max_plain} {
      incr wide_pairs
      miss [format "plain channel %.2f um wide between %s and %s, at most %.0f um" [um $gap] \
        [$macro_a getName] [$macro_b getName] [dict get $target max_plain_channel]]
    }
    if {$gap > $widest} {
      set widest $gap
      set widest_pair "[$macro_a getName] and [$macro_b getName]"
    }
  }
}
if {$wide_pairs == 0} {
  pass [format "every plain channel between macros at most %.0f um: widest %.2f um, %s, of %d facing pairs" \
    [dict get $target max_plain_channel] [um $widest] [expr {$widest_pair eq "" ? "none" : $widest_pair}] $facing]
}

# Partitions at the top: banks in the corners, the column, the spine and the register files
if {[dict exists $target banks]} {
  puts "check: partitions"
  set tolerance [expr {round([dict get $target corner_tolerance] * $dbu)}]
  set bank_boxes {}
  foreach bank [dict get $target banks] {
    lassign $bank name orient vertical horizontal
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne [dict get $target bank_master]} {
      miss "no bank $name"
      continue
    }
    set box [$inst getBBox]
    dict set bank_boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set offsets [list [expr {$vertical eq "north" ? [$die yMax] - [$box yMax] : [$box yMin] - [$die yMin]}] \
      [expr {$horizontal eq "east" ? [$die xMax] - [$box xMax] : [$box xMin] - [$die xMin]}]]
    verdict {[$inst getOrient] eq $orient && [lindex $offsets 0] >= 0 && [lindex $offsets 1] >= 0 &&
             [lindex $offsets 0] <= $tolerance && [lindex $offsets 1] <= $tolerance} \
      [format "%s %s in the %s-%s corner, %.3f and %.3f um from its edges, planned %s" $name [$inst getOrient] \
        $vertical $horizontal [um [lindex $offsets 0]] [um [lindex $offsets 1]] $orient]
  }
  if {[dict size $bank_boxes] != [llength [dict get $target banks]]} {
    abort "the column and the spine need every bank"
  }

  # Find the column and the spine between the banks
  set die_x [expr {([$die xMin] + [$die xMax]) / 2}]
  set die_y [expr {([$die yMin] + [$die yMax]) / 2}]
  set column_west [$die xMin]
  set column_east [$die xMax]
  set spine_south [$die yMin]
  set spine_north [$die yMax]
  dict for {name box} $bank_boxes {
    lassign $box x0 y0 x1 y1
    if {$x1 <= $die_x} {
      set column_west [expr {max($column_west, $x1)}]
    } else {
      set column_east [expr {min($column_east, $x0)}]
    }
    if {$y1 <= $die_y} {
      set spine_south [expr {max($spine_south, $y1)}]
    } else {
      set spine_north [expr {min($spine_north, $y0)}]
    }
  }
  set column_width [expr {$column_east - $column_west}]
  set spine_height [expr {$spine_north - $spine_south}]
  puts [format "check: column from x %.3f to %.3f um, spine from y %.3f to %.3f um" [um $column_west] \
    [um $column_east] [um $spine_south] [um $spine_north]]
  verdict {[um $column_width] >= [dict get $target min_column]} \
    [format "column %.3f um wide, at least %.0f" [um $column_width] [dict get $target min_column]]

  # Place each copy of the register files in the column beside the spine
  foreach rule [dict get $target register_files] {
    lassign $rule pattern side count
    set found 0
    set astray 0
    foreach macro $macros {
      if {![string match $pattern [$macro getName]]} continue
      incr found
      lassign [dict get $macro_boxes $macro] x0 y0 x1 y1
      set in_column [expr {$x0 >= $column_west && $x1 <= $column_east}]
      if {$side eq "north"} {
        set beside [expr {$y0 >= $spine_north}]
      } else {
        set beside [expr {$y1 <= $spine_south}]
      }
      if {!$in_column || !$beside} {
        incr astray
        puts [format "check:   %s at %.3f %.3f um" [$macro getName] [um $x0] [um $y0]]
      }
    }
    verdict {$found == $count && $astray == 0} \
      "$found of $count register files $pattern in the column $side of the spine: $astray elsewhere"
  }
}

# Spine height against the fill bus
# The spine must hold the fill bus's pins at every second free track of its layers, between margins
# inside the banks' edges, and may be at most one strap period higher than that needs.
if {[dict exists $target fill_bus]} {
  puts "check: spine and fill bus"
  lassign [dict get $target fill_bus] patterns bus_layers strap_period
  set margin [expr {round([dict get $target zone_margins spine] * $dbu)}]

  # List a horizontal layer's tracks between two heights, clear of the supply straps that reach the
  # west or the east edge on that layer
  proc free_tracks {layer low high} {
    set margin [expr {2 * [$layer getSpacing] + [$layer getWidth] / 2}]
    set west [[$::block getDieArea] xMin]
    set east [[$::block getDieArea] xMax]
    set blocked {}
    foreach net [$::block getNets] {
      if {![$net isSpecial]} continue
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {[$box getTechLayer] ne $layer} continue
          if {[$box xMin] - $margin > $west && [$box xMax] + $margin < $east} continue
          lappend blocked [list [expr {[$box yMin] - $margin}] [expr {[$box yMax] + $margin}]]
        }
      }
    }
    set tracks {}
    foreach position [[$::block findTrackGrid $layer] getGridY] {
      if {$position < $low || $position > $high} continue
      set free 1
      foreach interval $blocked {
        if {$position >= [lindex $interval 0] && $position <= [lindex $interval 1]} {
          set free 0
          break
        }
      }
      if {$free} {
        lappend tracks $position
      }
    }
    return $tracks
  }

  # Count the bus's pins on each side
  set bits 0
  foreach pattern $patterns {
    set count 0
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        incr count
      }
    }
    puts "check: $count ports $pattern"
    set bits [expr {max($bits, $count)}]
  }

  # Count the free tracks and what they hold
  # The tracks are listed a strap period past the spine's edges as well, where the column's straps
  # continue, so that a short spine can be told how much it lacks.
  set low [expr {$spine_south + $margin}]
  set high [expr {$spine_north - $margin}]
  set reach [expr {round($strap_period * $dbu)}]
  set positions {}
  set capacity 0
  set counts {}
  foreach layer_name $bus_layers {
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL" || [$layer getDirection] ne "HORIZONTAL"} {
      abort "fill bus layer $layer_name is not a horizontal layer"
    }
    set inside 0
    foreach position [free_tracks $layer [expr {$low - $reach}] [expr {$high + $reach}]] {
      lappend positions [list $position $layer_name]
      if {$position >= $low && $position <= $high} {
        incr inside
      }
    }
    lappend counts "$inside on $layer_name"
    incr capacity [expr {($inside + 1) / 2}]
  }
  verdict {$capacity >= $bits} \
    "spine holds $capacity bus pins a side at every second free track ([join $counts {, }]), for $bits"

  # Find the least height that holds the bus, grown from either bank row
  set least ""
  foreach order {-increasing -decreasing} {
    set taken {}
    foreach position [lsort -integer -index 0 $order $positions] {
      lassign $position y layer_name
      if {($order eq "-increasing" && $y < $low) || ($order eq "-decreasing" && $y > $high)} continue
      dict incr taken $layer_name
      set held 0
      dict for {name count} $taken {
        incr held [expr {($count + 1) / 2}]
      }
      if {$held >= $bits} {
        if {$order eq "-increasing"} {
          set needed [expr {$y + $margin - $spine_south}]
        } else {
          set needed [expr {$spine_north - ($y - $margin)}]
        }
        if {$least eq "" || $needed < $least} {
          set least $needed
        }
        break
      }
    }
  }
  if {$least eq ""} {
    set least [expr {2 * $margin + ($high - $low) * double($bits) / max($capacity, 1)}]
  }
  set row_step [expr {$row_height > 0 ? $row_height : 1}]
  set least_rows [expr {int(ceil(double($least) / $row_step))}]
  set least [expr {$least_rows * $row_step}]
  verdict {$spine_height >= $least && [um [expr {$spine_height - $least}]] <= $strap_period} \
    [format "spine %.3f um high, the fill bus needs %.3f um (%d rows): %.3f um to spare, 0 to %.1f" \
      [um $spine_height] [um $least] $least_rows [um [expr {$spine_height - $least}]] $strap_period]

  # Read the bus's pins themselves: layers and span
  set wrong_layer 0
  set per_layer {}
  set pins_low ""
  set pins_high ""
  foreach bterm [$block getBTerms] {
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        set matched 1
      }
    }
    if {!$matched} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer_name [[$box getTechLayer] getName]
        dict incr per_layer $layer_name
        if {$layer_name ni $bus_layers} {
          incr wrong_layer
        }
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$pins_low eq "" || $y < $pins_low} {
          set pins_low $y
        }
        if {$pins_high eq "" || $y > $pins_high} {
          set pins_high $y
        }
      }
    }
  }
  if {$pins_low ne ""} {
    puts [format "check: fill bus pins from y %.3f to %.3f um, %s" [um $pins_low] [um $pins_high] $per_layer]
  }
  verdict {$wrong_layer == 0} "every fill bus pin on [join $bus_layers { or }]: $wrong_layer elsewhere"
}

# Pins: edges, zones, layers and the clock
puts "check: pins"
set wrong_edge 0
set wrong_zone 0
set over_bank 0
set wrong_layer 0
set unplaced_pins 0
set supply_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {$supply} {
        if {[$box getTechLayer] eq [$tech findLayer $top_supply_layer]} {
          incr supply_pins
        }
        continue
      }
      if {$level > $top_level || $level < [layer_level $::env(MIN_ROUTING_LAYER)]} {
        incr wrong_layer
        puts "check:   $name on [[$box getTechLayer] getName]"
      }
    }
  }
  if {$supply} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    incr unplaced_pins
    continue
  }
  set edge ""
  set zone ""
  foreach rule [dict get $target pins] {
    lassign $rule pattern wanted wanted_zone
    if {[string match $pattern $name]} {
      set edge $wanted
      set zone $wanted_zone
      break
    }
  }
  set box [$bterm getBBox]
  set actual ""
  if {[$box yMin] == [$die yMin]} {
    set actual south
  } elseif {[$box yMax] == [$die yMax]} {
    set actual north
  } elseif {[$box xMin] == [$die xMin]} {
    set actual west
  } elseif {[$box xMax] == [$die xMax]} {
    set actual east
  }
  if {$actual ne $edge} {
    incr wrong_edge
    puts "check:   $name on the '$actual' edge, planned '$edge'"
  }

  # Hold the pin to its zone, and clear of every bank along its edge
  if {$actual in {north south}} {
    set pin0 [$box xMin]
    set pin1 [$box xMax]
  } else {
    set pin0 [$box yMin]
    set pin1 [$box yMax]
  }
  set centre [expr {($pin0 + $pin1) / 2}]
  if {$zone ne ""} {
    if {$zone eq "column"} {
      set zone0 $column_west
      set zone1 $column_east
    } else {
      set zone0 $spine_south
      set zone1 $spine_north
    }
    set zone_margin [expr {round([dict get $target zone_margins $zone] * $dbu)}]
    if {$actual eq "" || $centre < $zone0 + $zone_margin || $centre > $zone1 - $zone_margin} {
      incr wrong_zone
      puts [format "check:   %s at %.3f um, outside the %s less %.2f um" $name [um $centre] $zone [um $zone_margin]]
    }
  }
  if {[info exists bank_boxes] && $actual ne ""} {
    dict for {bank bank_box} $bank_boxes {
      lassign $bank_box x0 y0 x1 y1
      if {$actual in {north south}} {
        set over [expr {$pin0 < $x1 && $x0 < $pin1}]
      } else {
        set over [expr {$pin0 < $y1 && $y0 < $pin1}]
      }
      if {$over} {
        incr over_bank
        puts "check:   $name stands over $bank"
        break
      }
    }
  }
}
verdict {$unplaced_pins == 0} "every port placed: $unplaced_pins unplaced"
verdict {$wrong_edge == 0} "every port on its planned edge: $wrong_edge elsewhere"
if {[info exists bank_boxes]} {
  set margins {}
  dict for {zone value} [dict get $target zone_margins] {
    lappend margins "$zone $value"
  }
  verdict {$wrong_zone == 0} \
    "every port within its zone, inside the banks' edges by [join $margins { and }] um: $wrong_zone outside"
  verdict {$over_bank == 0} "no port stands over a bank: $over_bank found"
}
verdict {$wrong_layer == 0} "every port between $::env(MIN_ROUTING_LAYER) and $top_layer: $wrong_layer elsewhere"
verdict {$supply_pins > 0} "supply pins on $top_supply_layer: $supply_pins shapes"

# Find the port window on the south edge and how far it ends from the inner corner
# The clock is left out, so that the window can hold it.
set clock [$block findBTerm [dict get $target clock_pin]]
set window_min ""
set window_max ""
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND} || $bterm eq $clock} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} continue
  set box [$bterm getBBox]
  if {[$box yMin] != [$die yMin]} continue
  if {$window_min eq "" || [$box xMin] < $window_min} {
    set window_min [$box xMin]
  }
  if {$window_max eq "" || [$box xMax] > $window_max} {
    set window_max [$box xMax]
  }
}
if {[dict exists $target window_short]} {
  set short [expr {$window_max eq "" ? [$die dx] : [$die xMax] - $window_max}]
  verdict {$window_max ne "" && [um $short] <= [dict get $target window_short]} \
    [format "port window from %.3f to %.3f um, %.3f um short of the east end, at most %.1f" \
      [um [expr {$window_min eq "" ? 0 : $window_min}]] [um [expr {$window_max eq "" ? 0 : $window_max}]] \
      [um $short] [dict get $target window_short]]
}

if {$clock eq "NULL"} {
  miss "no clock port [dict get $target clock_pin]"
} else {
  set clock_box [$clock getBBox]
  set clock_x [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]
  if {[dict get $target clock_anchor] eq "column"} {
    set offset [um [expr {abs($clock_x - ($column_west + $column_east) / 2)}]]
    verdict {$offset <= [dict get $target clock_window]} [format "clock port %.1f um from the column's centre" $offset]
  } else {
    # Keep the clock inside the port window, where the bank's tree starts
    verdict {$window_min ne "" && $clock_x >= $window_min && $clock_x <= $window_max} \
      [format "clock port at %.1f um, inside the port window from %.1f to %.1f um" [um $clock_x] \
        [um [expr {$window_min eq "" ? 0 : $window_min}]] [um [expr {$window_max eq "" ? 0 : $window_max}]]]
  }
}

# Scan: every flop a scan flop, every chain whole
puts "check: scan chains"
set plain 0
set scan_flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^SDF[HL]x} $master_name]} {
    dict set scan_flops $inst 0
  } elseif {[regexp {^(DFF|DHL|DLL)} $master_name]} {
    incr plain
  }
}
verdict {$plain == 0} "every flop swapped for a scan flop: $plain plain"

proc passes_signal {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# Follow a net through buffers and inverters to scan inputs and scan output ports
proc chain_loads {net scan_outputs} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets current]
    if {[dict exists $seen $current]} continue
    dict set seen $current 1
    foreach bterm [$current getBTerms] {
      if {[$bterm getName] in $scan_outputs} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[passes_signal $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

# Find the clock port behind a clock net, through buffers, inverters and clock gates
set clock_ports {}
proc clock_port {net} {
  global clock_ports
  set path {}
  set port ""
  while {$port eq ""} {
    if {$net eq "NULL" || [llength $path] > 100} {
      set port none
      break
    }
    if {[dict exists $clock_ports $net]} {
      set port [dict get $clock_ports $net]
      break
    }
    lappend path $net
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set port [$bterm getName]
      }
    }
    if {$port ne ""} break
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      set port none
    } elseif {[regexp {^ICG} [[$driver getMaster] getName]]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[passes_signal $driver]} {
      set net [[$driver findITerm A] getNet]
    } else {
      set port none
    }
  }
  foreach visited $path {
    dict set clock_ports $visited $port
  }
  return $port
}

set lengths {}
set scan_outputs {}
foreach chain [dict get $target scan_chains] {
  lappend scan_outputs [lindex $chain 1]
}
foreach chain [dict get $target scan_chains] {
  lassign $chain scan_in scan_out clock
  set bterm [$block findBTerm $scan_in]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    miss "chain $scan_in: no port or net"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set foreign 0
  set ending ""
  set last ""
  while {1} {
    set loads [chain_loads $net $scan_outputs]
    if {[llength $loads] != 1} {
      set ending "[llength $loads] chain loads after [expr {$last eq {} ? $scan_in : [$last getName]}]"
      break
    }
    lassign [lindex $loads 0] kind object
    if {$kind eq "port"} {
      set ending $object
      break
    }
    if {![dict exists $scan_flops $object] || [dict get $scan_flops $object]} {
      set ending "a flop reached twice or not a scan flop: [$object getName]"
      break
    }
    dict set scan_flops $object 1
    incr length
    if {[clock_port [[$object findITerm CLK] getNet]] ne $clock} {
      incr foreign
    }
    set last $object
    set net [[$object findITerm QN] getNet]
    if {$net eq "NULL"} {
      set ending "open QN on [$object getName]"
      break
    }
  }
  set flops "$length flops on $clock"
  if {$foreign} {
    set flops "$length flops, $foreign of them not on $clock"
  }
  verdict {$ending eq $scan_out && $length > 0 && $foreign == 0} "chain $scan_in -> $ending, $flops"
  if {$last ne ""} {
    verdict {![string match "*first_stage*" [$last getName]]} "chain $scan_in ends on [$last getName]"
  }
  dict lappend lengths $clock $length
}

set loose 0
dict for {inst used} $scan_flops {
  if {!$used} {
    incr loose
  }
}
verdict {$loose == 0} "every scan flop in a chain: $loose outside"

# Balance the chains of each clock against each other
dict for {clock domain_lengths} $lengths {
  if {[llength $domain_lengths] < 2} {
    puts "check: one chain on $clock, nothing to balance"
    continue
  }
  set shortest [tcl::mathfunc::min {*}$domain_lengths]
  set longest [tcl::mathfunc::max {*}$domain_lengths]
  verdict {$longest - $shortest <= max(2, $longest / 10)} "chains on $clock balanced: $shortest to $longest flops"
}

set unconnected_enable 0
foreach inst [dict keys $scan_flops] {
  if {[[$inst findITerm SE] getNet] eq "NULL"} {
    incr unconnected_enable
  }
}
verdict {$unconnected_enable == 0} "every scan enable connected: $unconnected_enable open"

puts "check: $checked checks, $misses missed"
if {$misses} {
  puts "check: FAIL"
  exit 1
}
puts "check: PASS"
