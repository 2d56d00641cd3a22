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
# die: planned width and height in um; pins: port pattern and edge, first match wins;
# scan_chains: scan input, scan output and the clock port of the chain's flops.
set targets {
  btb_bank {
    die {96.0 175.0}
    die_tolerance 0.03
    max_free_density 0.65
    min_channel 8.0
    pins {{* south}}
    clock_pin clk
    clock_anchor window
    scan_chains {{scan_in[0] scan_out[0] clk} {scan_in[1] scan_out[1] clk}}
  }
  btb_top {
    die {205.0 410.0}
    die_tolerance 0.03
    max_free_density 0.65
    min_channel 8.0
    pins {{fetch_* north} {fill_in_* west} {fill_out_* east} {* south}}
    clock_pin clk
    clock_anchor centre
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
verdict {$::env(MAX_ROUTING_LAYER) eq $top_layer} \
  "MAX_ROUTING_LAYER $::env(MAX_ROUTING_LAYER) is the specification's $top_layer"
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
lassign [dict get $target die] plan_width plan_height
set tolerance [dict get $target die_tolerance]
set width [um [$die dx]]
set height [um [$die dy]]
verdict {abs($width - $plan_width) <= $tolerance * $plan_width && abs($height - $plan_height) <= $tolerance * $plan_height} \
  [format "die %.2f x %.2f um against the planned %.0f x %.0f" $width $height $plan_width $plan_height]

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

# Macros: inside the core, apart, on the grid, halos clear, pins toward a channel
puts "check: macros"
set halo_x [expr {int($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y [expr {int($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
set grid [$tech getManufacturingGrid]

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
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] &&
                    [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  verdict {$inside && [$macro getPlacementStatus] in {FIRM LOCKED COVER}} "$name fixed inside the core"
  verdict {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0} "$name on the manufacturing grid"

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

# Pins: edges, layers and the clock
puts "check: pins"
set wrong_edge 0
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
  foreach rule [dict get $target pins] {
    lassign $rule pattern wanted
    if {[string match $pattern $name]} {
      set edge $wanted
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
    puts "check:   $name on the '$actual' edge, planned $edge"
  }
}
verdict {$unplaced_pins == 0} "every port placed: $unplaced_pins unplaced"
verdict {$wrong_edge == 0} "every port on its planned edge: $wrong_edge elsewhere"
verdict {$wrong_layer == 0} "every port between $::env(MIN_ROUTING_LAYER) and $top_layer: $wrong_layer elsewhere"
verdict {$supply_pins > 0} "supply pins on $top_supply_layer: $supply_pins shapes"

set clock [$block findBTerm [dict get $target clock_pin]]
if {$clock eq "NULL"} {
  miss "no clock port [dict get $target clock_pin]"
} else {
  set clock_box [$clock getBBox]
  set clock_x [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]
  if {[dict get $target clock_anchor] eq "centre"} {
    set offset [um [expr {abs($clock_x - ([$die xMin] + [$die xMax]) / 2)}]]
    verdict {$offset <= [dict get $target clock_window]} [format "clock port %.1f um from the edge's centre" $offset]
  } else {
    # Keep the clock inside the signal ports' window, where the bank's tree starts
    set window_min ""
    set window_max ""
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND} || $bterm eq $clock} continue
      set box [$bterm getBBox]
      if {[$box yMin] != [[$clock getBBox] yMin]} continue
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      if {$window_min eq "" || $x < $window_min} {
        set window_min $x
      }
      if {$window_max eq "" || $x > $window_max} {
        set window_max $x
      }
    }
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
