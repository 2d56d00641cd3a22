# btb_top macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

# Count a macro's signal pins whose centres miss the tracks of their layer
proc pins_off_track {inst} {
  set block [ord::get_db_block]
  set off_track 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    set grid [$block findTrackGrid $layer]
    if {[$layer getDirection] eq "VERTICAL"} {
      set on_track [expr {$x in [$grid getGridX]}]
    } else {
      set on_track [expr {$y in [$grid getGridY]}]
    }
    if {!$on_track} {
      incr off_track
    }
  }
  return $off_track
}

# Find the banks and the register files
set banks {}
set lookup_copy {}
set victim_copy {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "btb_bank"} {
    lappend banks [$inst getName]
  } elseif {$master eq "fakeregfile_64x64"} {
    if {[string match "*u_lookup*" [$inst getName]]} {
      lappend lookup_copy [$inst getName]
    } elseif {[string match "*u_victim*" [$inst getName]]} {
      lappend victim_copy [$inst getName]
    }
  }
}
set banks [lsort $banks]
set lookup_copy [lsort -dictionary $lookup_copy]
set victim_copy [lsort -dictionary $victim_copy]
if {$banks ne {u_bank0 u_bank1 u_bank2 u_bank3} || [llength $lookup_copy] != 5 || [llength $victim_copy] != 5} {
  utl::error FLW 9301 "floorplan: expected u_bank0 to u_bank3 and two copies of five register files,\
    found {$banks}, [llength $lookup_copy] and [llength $victim_copy]"
}

set bank_master [[$block findInst u_bank0] getMaster]
set bank_width [expr {double([$bank_master getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]

# Place the banks in the corners
# A bank's M5 pins stay on the tracks (0.012 um plus multiples of 0.048 um) in a mirrored copy only when
# its east edge lies at 0.024 um plus a multiple of 0.048 um, so the east banks stand up to 0.048 um
# short of the die's east edge.
set west_x 0.0
set east_x [expr {[snap_down [expr {$die_width - 0.024}] 0.048] + 0.024 - $bank_width}]
set north_y [expr {$die_height - $bank_height}]
set placements [list \
  [list u_bank0 $west_x $north_y R0] \
  [list u_bank1 $east_x $north_y MY] \
  [list u_bank2 $west_x 0.0 MX] \
  [list u_bank3 $east_x 0.0 R180]]
# The banks reach past the core's inset rows to the die's edges, where place_macro refuses them
# (MPL-0034), so their outlines' lower left corners are set in the database.
proc place_fixed {name x y orient} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [$block findInst $name]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  set box [$inst getBBox]
  lassign [$inst getLocation] origin_x origin_y
  $inst setLocation [expr {$origin_x + round($x * $dbu) - [$box xMin]}] \
    [expr {$origin_y + round($y * $dbu) - [$box yMin]}]
  $inst setPlacementStatus FIRM
}
foreach placement $placements {
  lassign $placement name x y orient
  place_fixed $name $x $y $orient
  set box [[$block findInst $name] getBBox]
  puts [format "floorplan: %-8s %-4s at %8.3f %8.3f" $name $orient \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}

set column_west [expr {$west_x + $bank_width}]
set column_east $east_x
set spine_south $bank_height
set spine_north $north_y
puts [format "floorplan: banks %.3f x %.3f um, column %.3f um wide, spine %.3f um high, east gap %.3f um" \
  $bank_width $bank_height [expr {$column_east - $column_west}] [expr {$spine_north - $spine_south}] \
  [expr {$die_width - $east_x - $bank_width}]]

# Block M6 over the banks
# The bank routes on M1 to M6, but its abstract blocks M1 to M5 only, because the global router would
# close M7 above an M6 obstruction of the macro. This obstruction of the top keeps its wires off M6
# over the banks, so that they cross a bank on M7 alone.
set m6 [[[ord::get_db] getTech] findLayer M6]
foreach name $banks {
  set box [[$block findInst $name] getBBox]
  odb::dbObstruction_create $block $m6 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Keep cells out of the spine's mouths
# Every net between the crossing and an arm, the fill bus and the nets of two bank windows among them,
# passes the mouth of that arm, which the global router then fills to within a track of each tile's
# capacity. Cells placed there add their own pin wires, and both the global route's last overflow and
# the detailed route's slowest violations lay in the first few microns on either side of the east mouth.
# The blockages are soft, since the rows' end caps and taps stay in them.
set mouth_arm 10.0
set mouth_crossing 1.5
foreach {x0 x1} [list [expr {$column_west - $mouth_arm}] [expr {$column_west + $mouth_crossing}] \
                      [expr {$column_east - $mouth_crossing}] [expr {$column_east + $mouth_arm}]] {
  set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($spine_south * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($spine_north * $dbu)}]]
  $blockage setSoft
  puts [format "floorplan: no cells from %.3f to %.3f um in the spine" $x0 $x1]
}

# Stack the register files beside the crossing
# Each copy stands in the column next to the crossing, the lookup copy north of it and the victim copy
# south. A register file has all its pins on its west edge. Three files on the column's west side are
# mirrored to face east and two on its east side face west, so that all five face one channel in the
# column's middle, where their logic is placed.
set regfile_master [[$block findInst [lindex $lookup_copy 0]] getMaster]
set regfile_width [expr {double([$regfile_master getWidth]) / $dbu}]
set regfile_height [expr {double([$regfile_master getHeight]) / $dbu}]
set halo 1.08
set crossing_gap 4.32
set stack_pitch [expr {$regfile_height + 1.088}]
set stack_west_x [expr {ceil(($column_west + $halo) / 0.054 - 1e-6) * 0.054}]
set stack_east_x [snap_down [expr {$column_east - $halo - $regfile_width}] 0.054]

# slot: side and level counted away from the crossing
set slots {{west 0} {east 0} {west 1} {east 1} {west 2}}
foreach copy [list $lookup_copy $victim_copy] direction {1 -1} {
  foreach name $copy slot $slots {
    lassign $slot side level
    if {$direction > 0} {
      set y [expr {$spine_north + $crossing_gap + $level * $stack_pitch}]
      set y [expr {ceil($y / 0.048 - 1e-6) * 0.048}]
    } else {
      set y [snap_down [expr {$spine_south - $crossing_gap - $regfile_height - $level * $stack_pitch}] 0.048]
    }
    if {$side eq "west"} {
      place_macro -macro_name $name -location [list $stack_west_x $y] -orientation MY
    } else {
      place_macro -macro_name $name -location [list $stack_east_x $y] -orientation R0
    }
  }
}
foreach name [concat $lookup_copy $victim_copy] {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  puts [format "floorplan: %-44s %-3s at %8.3f %8.3f" $name [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
puts [format "floorplan: register file channel %.3f um" \
  [expr {$stack_east_x - $stack_west_x - $regfile_width}]]

# Check that every macro pin lies on its track
set off_track 0
foreach name [concat $banks $lookup_copy $victim_copy] {
  incr off_track [pins_off_track [$block findInst $name]]
}
if {$off_track} {
  utl::error FLW 9302 "floorplan: $off_track macro pins off their tracks"
}
puts "floorplan: every macro pin on its track"

# Cut the rows around the macros
# The tap cell step cuts them again with the same halo, but it can leave thin row pieces between two
# macros, so every row piece that still meets a macro's halo is removed here.
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y
set keep_outs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend keep_outs [list [expr {[$box xMin] - $halo_x * $dbu}] [expr {[$box yMin] - $halo_y * $dbu}] \
    [expr {[$box xMax] + $halo_x * $dbu}] [expr {[$box yMax] + $halo_y * $dbu}]]
}
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach keep_out $keep_outs {
    lassign $keep_out x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      odb::dbRow_destroy $row
      incr removed
      break
    }
  }
}
puts "floorplan: [llength [$block getRows]] rows, $removed row pieces removed from macro halos"
