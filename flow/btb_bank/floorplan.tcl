# btb_bank macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

# Find the memories
set tags {}
set targets {}
set replace {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram_256x128"} {
    if {[string match "*tag*" [$inst getName]]} {
      lappend tags [$inst getName]
    } else {
      lappend targets [$inst getName]
    }
  } elseif {$master eq "fakeram7_256x32"} {
    lappend replace [$inst getName]
  }
}
set targets [lsort -dictionary $targets]
if {[llength $tags] != 1 || [llength $targets] != 4 || [llength $replace] != 1} {
  utl::error FLW 9020 "floorplan: expected 1 tag, 4 target and 1 replacement memory,\
    found [llength $tags], [llength $targets] and [llength $replace]"
}

# Size the columns
# The west channel serves one column's pins and the east channel two, so the east one is wider. The
# memory rows stand at the north edge, leaving a strip of rows along the port edge in the south.
set width 16.72
set height 84.0
set west_channel 6.966
set end_gap 1.08
set row_gap 1.08
set columns [list \
  [expr {$core_x0 + $west_channel}] \
  [expr {$core_x0 + $west_channel + $width}] \
  [expr {$core_x1 - $width}]]
set north_y [expr {$core_y1 - $end_gap - $height}]
set south_y [expr {$north_y - $row_gap - $height}]
puts [format "floorplan: channels %.3f and %.3f um, port strip %.2f um" $west_channel \
  [expr {[lindex $columns 2] - [lindex $columns 1] - $width}] [expr {$south_y - $core_y0}]]

# Place each memory in its slot: name, column, row, orientation
# A memory has all its pins on its west edge. The west column faces the west channel, and the middle
# column is mirrored to face the east column across the wide channel. The south row is mirrored too, so
# that every read port lies near the middle of the bank. The half-height memory takes the top of its
# slot and leaves room for logic beside the ports.
set slots [list \
  [list [lindex $targets 2] 0 north R0] \
  [list [lindex $targets 3] 0 south MX] \
  [list [lindex $tags 0] 1 north MY] \
  [list [lindex $targets 0] 1 south R180] \
  [list [lindex $targets 1] 2 north R0] \
  [list [lindex $replace 0] 2 south MX]]

foreach slot $slots {
  lassign $slot name column row orient
  set inst [$block findInst $name]
  set x [lindex $columns $column]
  if {$row eq "north"} {
    set y $north_y
  } else {
    set macro_height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
    set y [expr {$south_y + $height - $macro_height}]
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
  set box [$inst getBBox]
  puts [format "floorplan: %-40s %-4s at %7.2f %7.2f" $name $orient \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
