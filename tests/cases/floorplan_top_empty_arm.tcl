# Floorplan case: empty spine arm
# Removes the rows of the spine's west arm, so that u_bank0 and u_bank2 face each other across the
# whole spine with nothing placed between them.
# level: btb_top
# expect: plain channel [0-9.]* um wide between u_bank[02] and u_bank[02]

read_db $::env(CASE_IN)
set block [ord::get_db_block]
set north [[$block findInst u_bank0] getBBox]
set south [[$block findInst u_bank2] getBBox]

# Remove the spine's rows west of the column, keeping the part of each row east of it
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= [$north yMin] || [$box yMax] <= [$south yMax] || [$box xMin] >= [$north xMax]} continue
  set site [$row getSite]
  if {[$box xMax] > [$north xMax]} {
    odb::dbRow_create $block "[$row getName]_east" $site [$north xMax] [$box yMin] [$row getOrient] \
      HORIZONTAL [expr {([$box xMax] - [$north xMax]) / [$site getWidth]}] [$site getWidth]
  }
  odb::dbRow_destroy $row
  incr removed
}
puts "case: $removed rows removed from the spine's west arm"
write_db $::env(CASE_OUT)
