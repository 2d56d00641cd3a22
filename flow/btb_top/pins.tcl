# btb_top pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]

set bank [[$block findInst u_bank0] getBBox]
set bank_height [$bank getDY]
set spine_bottom [expr {[$die yMin] + $bank_height}]
set centre [expr {([[[$block findInst u_bank0] getBBox] xMax] + [[[$block findInst u_bank1] getBBox] xMin]) / 2}]

# List a layer's tracks between two bounds, clear of the supply straps on that layer that reach the edge
# at the given position
proc free_tracks {layer_name low high edge} {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  set margin [expr {2 * [$layer getSpacing] + [$layer getWidth] / 2}]
  set blocked {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] ne $layer} continue
        if {$vertical && ($edge < [$box yMin] - $margin || $edge > [$box yMax] + $margin)} continue
        if {!$vertical && ($edge < [$box xMin] - $margin || $edge > [$box xMax] + $margin)} continue
        if {$vertical} {
          lappend blocked [list [expr {[$box xMin] - $margin}] [expr {[$box xMax] + $margin}]]
        } else {
          lappend blocked [list [expr {[$box yMin] - $margin}] [expr {[$box yMax] + $margin}]]
        }
      }
    }
  }
  set grid [$block findTrackGrid $layer]
  set positions [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
  set tracks {}
  foreach position $positions {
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

# Expand port names into their bits in order
proc port_bits {bases} {
  set block [ord::get_db_block]
  set names {}
  foreach base $bases {
    set bits {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {$name eq $base} {
        lappend bits [list 0 $name]
      } elseif {[regexp {^(.*)\[([0-9]+)\]$} $name -> stem index] && $stem eq $base} {
        lappend bits [list $index $name]
      }
    }
    if {![llength $bits]} {
      utl::error FLW 9401 "pins: no port $base"
    }
    foreach bit [lsort -integer -index 0 $bits] {
      lappend names [lindex $bit 1]
    }
  }
  return $names
}

# Place pins on every spacing-th track from a start index, stepping up or down the list
set ::placed_pins {}
proc place_run {names layer tracks start step spacing edge} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set layer_object [[[ord::get_db] getTech] findLayer $layer]
  set width [expr {double([$layer_object getWidth]) / $dbu}]
  set index $start
  foreach name $names {
    if {$index < 0 || $index >= [llength $tracks]} {
      utl::error FLW 9402 "pins: no $layer track left on the $edge edge for $name"
    }
    set track [expr {double([lindex $tracks $index]) / $dbu}]
    switch $edge {
      north {set location [list $track [expr {double([$die yMax]) / $dbu - 0.096}]]}
      south {set location [list $track 0.096]}
      west {set location [list 0.096 $track]}
      east {set location [list [expr {double([$die xMax]) / $dbu - 0.096}] $track]}
    }
    if {$edge in {north south}} {
      set size [list $width 0.192]
    } else {
      set size [list 0.192 $width]
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    dict set ::placed_pins $name $edge
    incr index [expr {$spacing * $step}]
  }
  return $index
}

# Find the track nearest a position
proc nearest_track {tracks position} {
  set best 0
  for {set index 0} {$index < [llength $tracks]} {incr index} {
    if {abs([lindex $tracks $index] - $position) < abs([lindex $tracks $best] - $position)} {
      set best $index
    }
  }
  return $best
}

# Place the north edge
# North and south pins stand at the column's ends on M5, at every second free track, so that no pin
# stands over a bank.
set column_west [[[$block findInst u_bank0] getBBox] xMax]
set column_east [[[$block findInst u_bank1] getBBox] xMin]
set column_low [expr {$column_west + int(1.08 * $dbu)}]
set column_high [expr {$column_east - int(1.08 * $dbu)}]
set column_tracks [free_tracks M5 $column_low $column_high [$die yMax]]
set fetch [port_bits {fetch_lookup_valid fetch_lookup fetch_result}]
set middle [nearest_track $column_tracks $centre]
set first [expr {$middle - [llength $fetch]}]
place_run $fetch M5 $column_tracks $first 1 2 north
puts [format "pins: north %d fetch pins around x = %.2f um" [llength $fetch] [expr {double($centre) / $dbu}]]

# Place the south edge
# Clocks and resets sit at the centre, retire runs west of them, scan and then APB east.
set column_tracks [free_tracks M5 $column_low $column_high [$die yMin]]
set middle [nearest_track $column_tracks $centre]
set clocks [port_bits {rst_n clk pclk}]
set next [place_run $clocks M5 $column_tracks [expr {$middle - 2}] 1 2 south]
set retire [port_bits {retire_ready retire_valid retire_record}]
set west_end [place_run $retire M5 $column_tracks [expr {$middle - 2 - 4}] -1 2 south]
set east_side [port_bits {scan_en scan_in scan_out presetn apb_psel apb_penable apb_pwrite apb_paddr
  apb_pwdata apb_prdata apb_pready apb_pslverr}]
set east_end [place_run $east_side M5 $column_tracks [expr {$next + 4}] 1 2 south]
puts [format "pins: south %d pins from x = %.2f to %.2f um" \
  [expr {[llength $clocks] + [llength $retire] + [llength $east_side]}] \
  [expr {double([lindex $column_tracks [expr {$west_end + 2}]]) / $dbu}] \
  [expr {double([lindex $column_tracks [expr {$east_end - 2}]]) / $dbu}]]

# Place the fill bus
# Each bit enters on the west edge and leaves on the east edge at the same height, so that the bus
# runs straight through the spine on M4 and M6, from 0.54 um inside the banks' edges. M6 takes as many
# bits as it has every-second tracks there, and M4 the rest.
set spine_north [[[$block findInst u_bank0] getBBox] yMin]
set edge_margin [expr {int(0.54 * $dbu)}]
set low [expr {$spine_bottom + $edge_margin}]
set high [expr {$spine_north - $edge_margin}]
set m6_tracks [free_tracks M6 $low $high [$die xMin]]
set m4_tracks [free_tracks M4 $low $high [$die xMin]]
set fill_in [port_bits {fill_in_data fill_in_ctrl}]
set fill_out [port_bits {fill_out_data fill_out_ctrl}]
set m6_count [expr {min([llength $fill_in], ([llength $m6_tracks] + 1) / 2)}]
set m4_count [expr {[llength $fill_in] - $m6_count}]
if {2 * $m4_count - 1 > [llength $m4_tracks]} {
  utl::error FLW 9403 "pins: $m4_count fill bits need M4 tracks, [llength $m4_tracks] free in the spine"
}

# Centre each layer's run in its span
set m6_first [expr {([llength $m6_tracks] - (2 * $m6_count - 1)) / 2}]
set m4_first [expr {([llength $m4_tracks] - (2 * $m4_count - 1)) / 2}]
foreach bus [list $fill_in $fill_out] edge {west east} {
  place_run [lrange $bus 0 [expr {$m6_count - 1}]] M6 $m6_tracks $m6_first 1 2 $edge
  place_run [lrange $bus $m6_count end] M4 $m4_tracks $m4_first 1 2 $edge
}
puts [format "pins: fill bus %d bits a side, %d on M6 (%d free tracks) and %d on M4 (%d free tracks)" \
  [llength $fill_in] $m6_count [llength $m6_tracks] $m4_count [llength $m4_tracks]]

# Check that no port was left out
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![dict exists $::placed_pins [$bterm getName]]} {
    utl::error FLW 9404 "pins: port [$bterm getName] has no place"
  }
}
puts "pins: placed [dict size $::placed_pins] ports"
