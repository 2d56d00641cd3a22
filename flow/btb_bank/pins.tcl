# btb_bank pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]
set layer [$tech findLayer M5]
set die [$block getDieArea]

# List the M5 tracks clear of the supply straps
set blocked {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne $layer} continue
      lappend blocked [list [expr {[$box xMin] - 2 * [$layer getSpacing]}] [expr {[$box xMax] + 2 * [$layer getSpacing]}]]
    }
  }
}

set tracks {}
foreach x [[$block findTrackGrid $layer] getGridX] {
  set free 1
  foreach interval $blocked {
    if {$x >= [lindex $interval 0] && $x <= [lindex $interval 1]} {
      set free 0
      break
    }
  }
  if {$free} {
    lappend tracks $x
  }
}
puts "pins: [llength $tracks] free M5 tracks on the south edge"

# Expand a port's bits in order
proc bank_port_bits {block base} {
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
    utl::error FLW 9002 "pins: no port $base"
  }
  set names {}
  foreach bit [lsort -integer -index 0 $bits] {
    lappend names [lindex $bit 1]
  }
  return $names
}

# Place the groups at the east end of the south edge
# The south edge faces the spine in the R0 orientation, and its east end lies at the die's centre line in
# every orientation. Clock, reset and scan come first, and the interfaces follow toward the inner corner
# on every second free track, so that the window ends 0.6 um short of the corner.
set groups {
  {2 {scan_in scan_en rst_n}}
  {2 {clk}}
  {2 {scan_out}}
  {4 {lookup_valid lookup_set lookup_ptag lookup_context}}
  {4 {result_hit result_slot_valid result_offset result_type result_target result_usefulness}}
  {4 {event_demote_dropped event_invalidate_dropped event_queue_occupancy}}
  {4 {invalidate_valid invalidate_set invalidate_ptag invalidate_context}}
  {4 {demote_valid demote_set demote_ptag demote_context demote_slot_valid demote_offset demote_type
      demote_target demote_usefulness}}
}

set needed 0
foreach group $groups {
  lassign $group gap bases
  incr needed [expr {2 * $gap}]
  foreach base $bases {
    incr needed [expr {2 * [llength [bank_port_bits $block $base]]}]
  }
}
set inner_end [expr {[$die xMax] - round(0.6 * $dbu)}]
set last 0
while {$last + 1 < [llength $tracks] && [lindex $tracks [expr {$last + 1}]] <= $inner_end} {
  incr last
}
set track [expr {$last - $needed + 2}]
if {$track < 0} {
  utl::error FLW 9003 "pins: the south edge is too short for $needed tracks"
}

set placed {}
foreach group $groups {
  lassign $group gap bases
  incr track [expr {2 * $gap}]
  foreach base $bases {
    foreach name [bank_port_bits $block $base] {
      if {$track >= [llength $tracks]} {
        utl::error FLW 9003 "pins: the south edge is full at $name"
      }
      set x [expr {double([lindex $tracks $track]) / $dbu}]
      if {![dict size $placed]} {
        set first_x $x
      }
      place_pin -pin_name $name -layer M5 -location [list $x 0.096] -pin_size {0.024 0.192} \
        -force_to_die_boundary
      dict set placed $name 1
      incr track 2
    }
  }
}
puts "pins: placed [dict size $placed] ports from [format %.2f $first_x] to [format %.2f $x] um"

# Check that no port was left out
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![dict exists $placed [$bterm getName]]} {
    utl::error FLW 9004 "pins: port [$bterm getName] has no group"
  }
}
