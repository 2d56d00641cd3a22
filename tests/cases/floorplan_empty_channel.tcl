# Floorplan case: empty channel
# Removes the rows of the east channel beside the north memory row, so that the tag memory and the
# east column face each other across a plain channel wider than 12 um.
# level: btb_bank
# expect: plain channel 12\.[0-9]* um wide between .*u_tag_ram

read_db $::env(CASE_IN)
set block [ord::get_db_block]
set tag [[$block findInst u_tag_ram.u_macro] getBBox]

# Find the channel east of the tag memory
set east [$block getDieArea]
set channel_east [$east xMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || $inst eq [$block findInst u_tag_ram.u_macro]} continue
  set box [$inst getBBox]
  if {[$box xMin] >= [$tag xMax] && [$box yMin] < [$tag yMax] && [$box yMax] > [$tag yMin]} {
    set channel_east [expr {min($channel_east, [$box xMin])}]
  }
}

# Remove every row piece in it
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] < $channel_east && [$box xMax] > [$tag xMax] && [$box yMin] < [$tag yMax] && [$box yMax] > [$tag yMin]} {
    odb::dbRow_destroy $row
    incr removed
  }
}
puts "case: $removed row pieces removed between x = [expr {double([$tag xMax]) / 1000}] and\
  [expr {double($channel_east) / 1000}] um"
write_db $::env(CASE_OUT)
