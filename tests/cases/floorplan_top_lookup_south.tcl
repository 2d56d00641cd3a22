# Floorplan case: lookup register file south of the spine
# Moves the last lookup register file into the column's south arm, below the victim copy.
# level: btb_top
# expect: register files \*u_lookup\* in the column north of the spine: 1 elsewhere

read_db $::env(CASE_IN)
set block [ord::get_db_block]
# Find the victim copy's lowest file and the lookup file to move
set lowest ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} continue
  if {[string match "*u_victim*" [$inst getName]]} {
    set y [[$inst getBBox] yMin]
    if {$lowest eq "" || $y < $lowest} {
      set lowest $y
    }
  } elseif {[regexp {g_macro\\?\[4\\?\]\.u_lookup} [$inst getName]]} {
    set moved $inst
  }
}
# Move it 10 um below that file, on the M4 track pitch
set height [[$moved getMaster] getHeight]
set y [expr {($lowest - 10000 - $height) / 48 * 48}]
lassign [$moved getLocation] x origin_y
$moved setPlacementStatus PLACED
$moved setLocation $x [expr {$origin_y + $y - [[$moved getBBox] yMin]}]
$moved setPlacementStatus FIRM
puts "case: [$moved getName] moved to y = [expr {double([[$moved getBBox] yMin]) / 1000}] um"
write_db $::env(CASE_OUT)
