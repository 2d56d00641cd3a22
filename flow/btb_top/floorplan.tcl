# btb_top macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getCoreArea]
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

# Space the banks of a row
# The two banks of a row stand 0.48 um multiples apart, so that the M7 straps over them, at a tenth of
# that distance, are symmetric about both banks' centre lines. 0.48 um is also a multiple of the M5
# pitch, so a mirrored copy keeps its pins on the tracks.
set max_channel 12.0
set bank_pitch [snap_down [expr {$bank_width + $max_channel}] 0.48]
if {$bank_pitch + $bank_width > $die_width} {
  set bank_pitch [snap_down [expr {$die_width - $bank_width}] 0.48]
}
set channel [expr {$bank_pitch - $bank_width}]
set west_x [snap_down [expr {($die_width - $bank_pitch - $bank_width) / 2}] 0.048]
set east_x [expr {$west_x + $bank_pitch}]
set north_y [expr {$die_height - $bank_height}]
puts [format "floorplan: banks %.2f x %.2f um, %.3f um apart, channel %.3f um" \
  $bank_width $bank_height $bank_pitch $channel]

# Place the banks
# Every bank turns its port edge to the spine and its ports toward the die's centre line.
set placements [list \
  [list u_bank0 $west_x $north_y R0] \
  [list u_bank1 $east_x $north_y MY] \
  [list u_bank2 $west_x 0.0 MX] \
  [list u_bank3 $east_x 0.0 R180]]
foreach placement $placements {
  lassign $placement name x y orient
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
  set box [[$block findInst $name] getBBox]
  puts [format "floorplan: %-8s %-4s at %8.3f %8.3f" $name $orient \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}

# Block M6 over the banks
# The bank routes on M1 to M6, but its abstract blocks M1 to M5 only, because the global router would
# close M7 above an M6 obstruction of the macro. This obstruction of the top keeps its wires off M6
# over the banks, so that they cross a bank on M7 alone.
set m6 [[[ord::get_db] getTech] findLayer M6]
foreach name $banks {
  set box [[$block findInst $name] getBBox]
  odb::dbObstruction_create $block $m6 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Lay out the register files
# The spine's north side holds the lookup copy west of the centre and the victim copy east of it,
# leaving the centre open for the lookup pipeline and the ports of banks 0 and 1. A register file has
# all its pins on its west edge, so the files stand in pairs whose pin edges face a shared channel,
# and the fifth of each group faces the open centre.
set regfile_master [[$block findInst [lindex $lookup_copy 0]] getMaster]
set regfile_width [expr {double([$regfile_master getWidth]) / $dbu}]
set regfile_height [expr {double([$regfile_master getHeight]) / $dbu}]
set regfile_channel 8.2
set back_gap 0.27
set edge_gap 1.08
set regfile_y [snap_down [expr {$north_y - 1.0 - $regfile_height}] 0.048]

# slot: offset from the group's outer end, orientation facing east and west of the die's centre
set slots {}
set offset $edge_gap
foreach pair {0 1} {
  lappend slots [list $offset MY R0]
  set offset [expr {$offset + $regfile_width + $regfile_channel}]
  lappend slots [list $offset R0 MY]
  set offset [expr {$offset + $regfile_width + $back_gap}]
}
lappend slots [list $offset MY R0]
set group_length [expr {$offset + $regfile_width}]
set opening [expr {$die_width - 2 * $group_length}]

foreach name $lookup_copy slot $slots {
  lassign $slot offset west_orient east_orient
  set x [snap_down $offset 0.054]
  place_macro -macro_name $name -location [list $x $regfile_y] -orientation $west_orient
}
foreach name $victim_copy slot $slots {
  lassign $slot offset west_orient east_orient
  set x [snap_down [expr {$die_width - $offset - $regfile_width}] 0.054]
  place_macro -macro_name $name -location [list $x $regfile_y] -orientation $east_orient
}
foreach name [concat $lookup_copy $victim_copy] {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  puts [format "floorplan: %-44s %-3s at %8.3f %8.3f" $name [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
puts [format "floorplan: register file groups %.2f um long, open centre %.2f um" $group_length $opening]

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
# The tap cell step cuts them again with the same halo, but it left three rows of the channel between
# two register files under bank 0, so every row piece that still meets a macro's halo is removed here.
# The rows beside the banks go too, in the channels and along the die's edges. The north and south
# pins stand over the banks, where only M7 runs, so a port buffer placed in a channel could be
# reached from its pin only by a detour through the spine; without rows there, every cell is placed
# in the spine.
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y
set keep_outs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo_x * $dbu}]
  set x1 [expr {[$box xMax] + $halo_x * $dbu}]
  if {[[$inst getMaster] getName] eq "btb_bank"} {
    set x0 [$die xMin]
    set x1 [$die xMax]
  }
  lappend keep_outs [list $x0 [expr {[$box yMin] - $halo_y * $dbu}] $x1 [expr {[$box yMax] + $halo_y * $dbu}]]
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
