# Floorplan case: turned register file
# Turns the first lookup register file to MX, an orientation the plan does not use.
# level: btb_top
# expect: u_lookup.*turned MX, one of R0 MY

read_db $::env(CASE_IN)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64" && [regexp {g_macro\\?\[0\\?\]\.u_lookup} [$inst getName]]} {
    set x [[$inst getBBox] xMin]
    set y [[$inst getBBox] yMin]
    $inst setPlacementStatus PLACED
    $inst setOrient MX

    # Put the turned file back on its own footprint
    lassign [$inst getLocation] origin_x origin_y
    $inst setLocation [expr {$origin_x + $x - [[$inst getBBox] xMin]}] [expr {$origin_y + $y - [[$inst getBBox] yMin]}]
    $inst setPlacementStatus FIRM
    puts "case: [$inst getName] turned to MX"
  }
}
write_db $::env(CASE_OUT)
