# Supply feed points for sign-off

proc fail {message} {
  puts "power_sources: FAIL $message"
  exit 1
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    set value $::env($name)
    if {[string is double -strict [lindex $default 0]]} {
      foreach number $value {
        if {![string is double -strict $number]} {
          fail "$name is not a number: $value"
        }
      }
    }
    puts "power_sources: $name = $value"
    return $value
  }
  if {$default eq ""} {
    fail "$name is not set"
  }
  return $default
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc load_database {path} {
  if {![file isfile $path]} {
    fail "no database $path"
  }
  puts "power_sources: reading $path"
  set database [odb::dbDatabase_create]
  if {[catch {odb::read_db $database $path} error]} {
    fail "cannot read $path: $error"
  }
  set chip [$database getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    fail "no block in $path"
  }
  return [$chip getBlock]
}

# Find the power and the ground net among the special nets
proc supply_nets {block} {
  set nets {}
  foreach type {POWER GROUND} {
    set found {}
    foreach net [$block getNets] {
      if {[$net isSpecial] && [$net getSigType] eq $type} {
        lappend found [$net getName]
      }
    }
    if {[llength $found] != 1} {
      fail "expected one $type net in [$block getName], found [llength $found] ($found)"
    }
    lappend nets [lindex $found 0]
  }
  return $nets
}

# List a net's special wire boxes on one layer, in um
proc wire_boxes {block net_name layer_name} {
  set boxes {}
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} continue
      lappend boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
  }
  return $boxes
}

# Take a point as landing on a via only near its centre, so that a point on the via's edge fails
proc on_via {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {abs($x - ($x0 + $x1) / 2) <= ($x1 - $x0) / 4 && abs($y - ($y0 + $y1) / 2) <= ($y1 - $y0) / 4} {
      return 1
    }
  }
  return 0
}

proc inside {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

# Check every point against its own net's shapes and the other net's
proc check_points {points own_boxes other_boxes net_name what} {
  foreach point $points {
    lassign $point x y
    if {![inside $x $y $own_boxes]} {
      fail [format "point (%.3f, %.3f) is off the %s %s" $x $y $net_name $what]
    }
    if {[inside $x $y $other_boxes]} {
      fail [format "point (%.3f, %.3f) of %s lies on the other net's %s" $x $y $net_name $what]
    }
  }
}

proc nearest {values target} {
  set best ""
  foreach value $values {
    if {$best eq "" || abs($value - $target) < abs($best - $target)} {
      set best $value
    }
  }
  return $best
}

set mode [setting POWER_MODE ""]
set database_path [setting POWER_DB ""]
set output [setting POWER_OUT ""]
if {$mode ni {bumps landings}} {
  fail "POWER_MODE must be bumps or landings, not $mode"
}

# Read the level's database
set block [load_database $database_path]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x0 [um [$die xMin]]
set die_y0 [um [$die yMin]]
set die_x1 [um [$die xMax]]
set die_y1 [um [$die yMax]]
lassign [supply_nets $block] power ground
set other [dict create $power $ground $ground $power]
puts [format "power_sources: %s, die %.3f x %.3f um, supply nets %s and %s" [$block getName] \
  [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] $power $ground]

set sources [dict create]
set groups [dict create]

if {$mode eq "bumps"} {
  set layer [setting BUMP_LAYER M9]
  set bump_pitch [setting BUMP_PITCH 50.0]
  set pad [setting PAD_SIZE 16.0]
  set straps_per_pad [setting PAD_STRAPS 2]
  set point_offsets [setting PAD_POINT_OFFSETS {-6.0 0.0 6.0}]

  # Read the top straps
  set straps [dict create]
  set boxes [dict create]
  foreach net [list $power $ground] {
    dict set boxes $net [wire_boxes $block $net $layer]
    set centres {}
    foreach box [dict get $boxes $net] {
      lassign $box x0 y0 x1 y1
      if {$y1 - $y0 < $x1 - $x0} {
        fail [format "%s %s wire at x %.3f to %.3f is not vertical" $net $layer $x0 $x1]
      }
      lappend centres [list [expr {($x0 + $x1) / 2}] [expr {$x1 - $x0}] $y0 $y1]
    }
    if {![llength $centres]} {
      fail "no $layer straps on $net"
    }
    dict set straps $net [lsort -real -index 0 $centres]
    set first [lindex [dict get $straps $net] 0]
    puts [format "power_sources: %d %s straps on %s, %.3f um wide, first at x = %.3f um" \
      [llength $centres] $layer $net [lindex $first 1] [lindex $first 0]]
  }

  # Find the pad centres that cover adjacent straps of one net
  set candidates [dict create]
  foreach net [list $power $ground] {
    set list [dict get $straps $net]
    set centres {}
    for {set k 0} {$k + $straps_per_pad - 1 < [llength $list]} {incr k} {
      set west [lindex $list $k]
      set east [lindex $list [expr {$k + $straps_per_pad - 1}]]
      set span [expr {[lindex $east 0] + [lindex $east 1] / 2 - [lindex $west 0] + [lindex $west 1] / 2}]
      if {$span <= $pad} {
        lappend centres [expr {([lindex $west 0] + [lindex $east 0]) / 2}]
      }
    }
    if {![llength $centres]} {
      fail "no $pad um pad covers $straps_per_pad $net straps"
    }
    dict set candidates $net $centres
  }

  # Interleave the rails by the smallest step between their pad centres
  set step ""
  foreach x [dict get $candidates $power] {
    set nearest_ground [nearest [dict get $candidates $ground] $x]
    set distance [expr {abs($nearest_ground - $x)}]
    if {$distance > 1e-6 && ($step eq "" || $distance < $step)} {
      set step $distance
    }
  }
  if {$step eq ""} {
    fail "the $power and $ground pads have the same centres"
  }
  set die_width [expr {$die_x1 - $die_x0}]
  set die_height [expr {$die_y1 - $die_y0}]
  set columns [expr {int(floor(($die_width - $pad - $step) / $bump_pitch + 1e-9)) + 1}]
  set rows [expr {int(floor(($die_height - $pad - $bump_pitch / 2) / $bump_pitch + 1e-9)) + 1}]
  if {$columns < 1 || $rows < 1} {
    fail "the die holds no $bump_pitch um grid of $pad um pads"
  }

  # Centre the columns on the die, trying either rail on the west
  set array_width [expr {$bump_pitch * ($columns - 1) + $step}]
  set ideal [expr {$die_x0 + ($die_width - $array_width) / 2}]
  set best ""
  foreach order [list [list $power $ground] [list $ground $power]] {
    lassign $order west_net east_net
    set west_x [nearest [dict get $candidates $west_net] $ideal]
    set east_x [nearest [dict get $candidates $east_net] [expr {$west_x + $step}]]
    set miss [expr {abs(($west_x + $east_x + $bump_pitch * ($columns - 1)) / 2 - ($die_x0 + $die_x1) / 2)}]
    if {$best eq "" || $miss < [lindex $best 0] - 1e-6} {
      set best [list $miss [dict create $west_net $west_x $east_net $east_x]]
    }
  }
  set first_x [lindex $best 1]

  # Centre the rows, the ground rows half a pitch above the power rows
  set array_height [expr {$bump_pitch * ($rows - 1) + $bump_pitch / 2}]
  set first_y [dict create]
  dict set first_y $power [expr {round(($die_y0 + ($die_height - $array_height) / 2) * 10) / 10.0}]
  dict set first_y $ground [expr {[dict get $first_y $power] + $bump_pitch / 2}]

  # Place each rail's pads and their points
  foreach net [list $power $ground] {
    set x0 [dict get $first_x $net]
    set y0 [dict get $first_y $net]
    puts [format "power_sources: %s pads at x = %.3f + %g i (i = 0 to %d), y = %.3f + %g j (j = 0 to %d), %g um" \
      $net $x0 $bump_pitch [expr {$columns - 1}] $y0 $bump_pitch [expr {$rows - 1}] $pad]
    set points {}
    set pad_lines {}
    for {set i 0} {$i < $columns} {incr i} {
      for {set j 0} {$j < $rows} {incr j} {
        set x [expr {$x0 + $bump_pitch * $i}]
        set y [expr {$y0 + $bump_pitch * $j}]
        set half [expr {$pad / 2}]
        if {$x - $half < $die_x0 || $x + $half > $die_x1 || $y - $half < $die_y0 || $y + $half > $die_y1} {
          fail [format "%s pad at (%.3f, %.3f) is not wholly inside the die" $net $x $y]
        }

        # Take the own straps that lie wholly under the pad
        set covered {}
        foreach strap [dict get $straps $net] {
          lassign $strap centre width y_low y_high
          if {$centre - $width / 2 >= $x - $half && $centre + $width / 2 <= $x + $half
              && $y_low <= $y - $half && $y_high >= $y + $half} {
            lappend covered $centre
          }
        }
        set covered [lsort -real -unique $covered]
        if {[llength $covered] < $straps_per_pad} {
          fail [format "%s pad at (%.3f, %.3f) covers %d %s straps, needs %d" \
            $net $x $y [llength $covered] $net $straps_per_pad]
        }
        set pad_points {}
        foreach centre $covered {
          foreach offset $point_offsets {
            lappend pad_points [list $centre [expr {$y + $offset}]]
          }
        }
        check_points $pad_points [dict get $boxes $net] [dict get $boxes [dict get $other $net]] $net "$layer straps"
        lappend pad_lines [list [format "%s pad at (%.3f, %.3f)" $net $x $y] $pad_points]
        set points [concat $points $pad_points]
      }
    }
    puts [format "power_sources: %s has %d pads and %d points" $net [expr {$columns * $rows}] [llength $points]]
    dict set sources $net $points
    dict set groups $net $pad_lines
  }
  set header [list \
    "Bump pads of [$block getName], from $database_path." \
    [format "Each rail has %d pads of %g um on a %g um grid, given as points on the rail's own %s straps under each pad." \
      [expr {$columns * $rows}] $pad $bump_pitch $layer]]
}

if {$mode eq "landings"} {
  set pin_layer [setting PIN_LAYER M6]
  set strap_layer [setting STRAP_LAYER M7]
  set strap_width [setting STRAP_WIDTH 0.544]
  set top_path [setting POWER_TOP_DB ""]
  set bank_name [$block getName]
  set bank_width [expr {$die_x1 - $die_x0}]
  set bank_centre [expr {($die_x0 + $die_x1) / 2}]

  # Read the bank's supply pins
  set pins [dict create]
  foreach net [list $power $ground] {
    set boxes {}
    foreach bterm [[$block findNet $net] getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[[$box getTechLayer] getName] ne $pin_layer} continue
          lappend boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
        }
      }
    }
    if {![llength $boxes]} {
      fail "no $pin_layer pins on $net of $bank_name"
    }
    dict set pins $net [lsort -real -index 1 $boxes]
    puts "power_sources: $bank_name has [llength $boxes] $pin_layer pins on $net"
  }

  # Read the top and find the bank's placements
  set top [load_database $top_path]
  if {[$top getDbUnitsPerMicron] != $dbu} {
    fail "the top has [$top getDbUnitsPerMicron] database units a micron, the bank $dbu"
  }
  set instances {}
  foreach inst [$top getInsts] {
    if {[[$inst getMaster] getName] eq $bank_name} {
      lappend instances $inst
    }
  }
  if {![llength $instances]} {
    fail "no instance of $bank_name in [$top getName]"
  }
  set centres {}
  foreach inst $instances {
    set box [$inst getBBox]
    lappend centres [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
  }
  set centres [lsort -real -unique $centres]

  # Space the straps as the top's grid does
  # The top puts eighteen strap pitches between the centre lines of the west and the east banks, with
  # the ground strap on each centre line and the power strap halfway between.
  if {[info exists ::env(STRAP_PITCH)] && $::env(STRAP_PITCH) ne ""} {
    set pitch [setting STRAP_PITCH 0]
  } elseif {[llength $centres] > 1} {
    set pitch [expr {([lindex $centres end] - [lindex $centres 0]) / 18}]
  } else {
    fail "one column of banks in [$top getName] gives no strap pitch; set STRAP_PITCH"
  }

  # Measure the ground strap's shift from the west bank's centre line
  # The rule puts it on the line, but the vias stand where the top built its straps, so every
  # placement is worked out with the measured shift and its points are held against those vias.
  set west_centre [lindex $centres 0]
  set ground_straps {}
  foreach box [wire_boxes $top $ground $strap_layer] {
    lassign $box x0 y0 x1 y1
    if {$y1 - $y0 > $x1 - $x0} {
      lappend ground_straps [expr {($x0 + $x1) / 2}]
    }
  }
  if {![llength $ground_straps]} {
    fail "no $strap_layer straps on $ground in [$top getName]"
  }
  set shift [expr {[nearest $ground_straps $west_centre] - $west_centre}]
  if {abs($shift) > $pitch / 4} {
    fail [format "the nearest %s %s strap is %.3f um from the west bank's centre line" $ground $strap_layer $shift]
  }
  puts [format "power_sources: %s straps %.3f um wide at a %.3f um pitch, %s %.3f um off each bank's centre line" \
    $strap_layer $strap_width $pitch $ground $shift]
  set first [dict create $ground 0.0 $power [expr {$pitch / 2}]]

  # Collect the top's via boxes between the pin and the strap layer
  set vias [dict create]
  foreach net [list $power $ground] {
    set boxes {}
    foreach wire [[$top findNet $net] getSWires] {
      foreach box [$wire getWires] {
        if {![$box isVia]} continue
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        if {[[$via getBottomLayer] getName] ne $pin_layer || [[$via getTopLayer] getName] ne $strap_layer} continue
        lappend boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
      }
    }
    dict set vias $net $boxes
  }

  # Cross each placement's straps with the pins
  set placements [dict create]
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $instances] {
    set name [$inst getName]
    set orient [$inst getOrient]
    if {$orient ni {R0 MY MX R180}} {
      fail "$name is placed $orient, which turns the pins off $pin_layer's direction"
    }
    set box [$inst getBBox]
    set inst_x0 [um [$box xMin]]
    set inst_y0 [um [$box yMin]]
    set inst_x1 [um [$box xMax]]
    set inst_y1 [um [$box yMax]]
    set flip_x [expr {$orient in {MY R180}}]
    set flip_y [expr {$orient in {MX R180}}]
    set inst_centre [expr {($inst_x0 + $inst_x1) / 2}]
    set count [dict create]
    foreach net [list $power $ground] {
      set points {}
      set origin [expr {$inst_centre + $shift + [dict get $first $net]}]
      set straps_in_bank {}
      for {set k [expr {int(ceil(($inst_x0 - $origin) / $pitch - 1e-9))}]} \
          {$origin + $k * $pitch <= $inst_x1} {incr k} {
        set x [expr {$origin + $k * $pitch}]
        lappend straps_in_bank [expr {$flip_x ? $inst_x1 - $x : $x - $inst_x0}]
      }
      foreach pin [dict get $pins $net] {
        lassign $pin x0 y0 x1 y1
        foreach x [lsort -real $straps_in_bank] {
          if {$x - $strap_width / 2 >= $x0 && $x + $strap_width / 2 <= $x1} {
            lappend points [list [expr {round($x * $dbu) / double($dbu)}] [expr {($y0 + $y1) / 2}]]
          }
        }
      }

      # Hold every point against a via of the top in this placement
      set net_vias {}
      foreach via [dict get $vias $net] {
        lassign $via x0 y0 x1 y1
        if {$x0 >= $inst_x0 && $x1 <= $inst_x1 && $y0 >= $inst_y0 && $y1 <= $inst_y1} {
          lappend net_vias $via
        }
      }
      foreach point $points {
        lassign $point x y
        set top_x [expr {$flip_x ? $inst_x1 - $x : $inst_x0 + $x}]
        set top_y [expr {$flip_y ? $inst_y1 - $y : $inst_y0 + $y}]
        if {![on_via $top_x $top_y $net_vias]} {
          fail [format "%s: %s point (%.3f, %.3f), at (%.3f, %.3f) in the top, has no %s via there" \
            $name $net $x $y $top_x $top_y $net]
        }
      }
      if {[llength $net_vias] != [llength $points]} {
        fail "$name: the top has [llength $net_vias] $net vias on the bank's pins, but [llength $points] points"
      }
      dict set placements $name $net [lsort -unique $points]
      dict set count $net [llength $points]
    }
    puts [format "power_sources: %-8s %-4s %s %d and %s %d points, each on a via of the top" \
      $name $orient $power [dict get $count $power] $ground [dict get $count $ground]]
  }

  # Join the placements
  # Placements that mirror in x see the straps' shift mirrored, so unless the straps stand exactly on
  # the centre lines there are two sets, and the bank is fed at both.
  set names [dict keys $placements]
  set same 1
  foreach name [lrange $names 1 end] {
    foreach net [list $power $ground] {
      if {[dict get $placements $name $net] ne [dict get $placements [lindex $names 0] $net]} {
        set same 0
      }
    }
  }
  if {$same} {
    puts "power_sources: every placement lands on the same points"
  } else {
    puts "power_sources: placements mirrored in x land on other points, writing the union"
  }
  foreach net [list $power $ground] {
    set points {}
    foreach name $names {
      set points [concat $points [dict get $placements $name $net]]
    }
    set points [lsort -real -index 0 [lsort -real -index 1 [lsort -unique $points]]]
    check_points $points [dict get $pins $net] [dict get $pins [dict get $other $net]] $net "$pin_layer pins"

    # Group the points by pin for the file
    set pin_lines {}
    foreach pin [dict get $pins $net] {
      lassign $pin x0 y0 x1 y1
      set on_pin {}
      foreach point $points {
        if {[inside {*}$point [list $pin]]} {
          lappend on_pin $point
        }
      }
      if {[llength $on_pin]} {
        lappend pin_lines [list [format "%s pin at y = %.3f" $net [expr {($y0 + $y1) / 2}]] \
          [lsort -real -index 0 $on_pin]]
      }
    }
    puts [format "power_sources: %s has %d points on %d pins" $net [llength $points] [llength $pin_lines]]
    dict set sources $net $points
    dict set groups $net $pin_lines
  }
  set union_note [expr {$same ? "one set serves every placement" : "the union of the placements' sets"}]
  set header [list \
    "Landing points of the top's $strap_layer straps on the $pin_layer pins of $bank_name, in its own coordinates." \
    "From $database_path and $top_path, with the straps [format %.3f $shift] um off the centre line." \
    "The points are $union_note."]
}

# Write the fragment
foreach net [list $power $ground] {
  if {![llength [dict get $sources $net]]} {
    fail "no points for $net"
  }
}
set layer_name [expr {$mode eq "bumps" ? $layer : $pin_layer}]
file mkdir [file dirname $output]
set file [open $output.tmp w]
puts $file "# Generated by scripts/power_sources.tcl (POWER_MODE=$mode, make power-sources). Do not edit."
foreach line $header {
  puts $file "# $line"
}
puts $file ""
puts $file "\[power\]"
foreach net [list $power $ground] {
  puts $file "sources.$net = \["
  foreach group [dict get $groups $net] {
    lassign $group title points
    puts $file "  # $title"
    set items {}
    foreach point $points {
      lappend items [format "\[\"%s\", %.3f, %.3f\]" $layer_name {*}$point]
    }
    for {set k 0} {$k < [llength $items]} {incr k 3} {
      puts $file "  [join [lrange $items $k [expr {$k + 2}]] {, }],"
    }
  }
  puts $file "\]"
}
close $file
file rename -force $output.tmp $output
puts [format "power_sources: wrote %s, %d %s and %d %s points" $output \
  [llength [dict get $sources $power]] $power [llength [dict get $sources $ground]] $ground]
