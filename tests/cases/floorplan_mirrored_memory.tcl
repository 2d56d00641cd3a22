# Floorplan case: mirrored memory
# Turns the tag memory back to R0, so its pins face the west column's back; the check must miss its channel.
# level: btb_bank
# expect: u_tag.*faces west onto 0.0 um

read_db $::env(CASE_IN)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128" && [string match "*tag*" [$inst getName]]} {
    set x [[$inst getBBox] xMin]
    set y [[$inst getBBox] yMin]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    puts "case: [$inst getName] turned to R0"
  }
}
write_db $::env(CASE_OUT)
