# btb_top port buffers

# A north or south pin stands over a bank, so its wire runs 175 um on M7 before it reaches a row, and
# the global placer pulls the port's buffer toward its logic, which adds a run along the spine to that
# wire. At the fast corner such inputs broke the 320 ps slew limit. Each of these buffers is moved to
# the spine's edge right under or over its pin before the wires are repaired.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set bank_height [[[$block findInst u_bank0] getMaster] getHeight]
set spine_bottom [expr {[$die yMin] + $bank_height}]
set spine_top [expr {[$die yMax] - $bank_height}]

# Find the spine's first and last rows
set first_row [$die yMax]
set last_row [$die yMin]
foreach row [$block getRows] {
  set row_y [[$row getBBox] yMin]
  if {$row_y >= $spine_bottom && $row_y < $first_row} {
    set first_row $row_y
  }
  if {$row_y < $spine_top && $row_y > $last_row} {
    set last_row $row_y
  }
}

set moved 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [$bterm getBBox]
  if {[$box yMin] == [$die yMin]} {
    set y $first_row
  } elseif {[$box yMax] == [$die yMax]} {
    set y $last_row
  } else {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} continue

  # Find the one buffer on the port's net
  set buffers {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match "BUF*" [[$inst getMaster] getName]]} {
      lappend buffers $inst
    }
  }
  if {[llength $buffers] != 1 || [llength [$net getITerms]] != 1} continue

  set buffer [lindex $buffers 0]
  if {[$buffer getPlacementStatus] in {FIRM LOCKED}} continue
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] $y
  incr moved
}
puts "port buffers: moved $moved buffers of north and south ports to the spine's edges"
