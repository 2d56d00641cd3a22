# btb_top outline report

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Count the top's own cells
set top_cells 0
set top_cell_area 0.0
set regfiles 0
set regfile_area 0.0
set banks 0
set bank_master ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {$name eq "btb_bank"} {
    incr banks
    set bank_master $master
  } elseif {$name eq "fakeregfile_64x64"} {
    incr regfiles
    set regfile_area [expr {$regfile_area + [master_area $master]}]
  } elseif {[$master isBlock]} {
    utl::error FLW 9201 "die: unexpected macro [$inst getName] ($name)"
  } else {
    incr top_cells
    set top_cell_area [expr {$top_cell_area + [master_area $master]}]
  }
}
if {$banks != 4 || $regfiles != 10} {
  utl::error FLW 9202 "die: expected 4 banks and 10 register files, found $banks and $regfiles"
}
set bank_width [expr {double([$bank_master getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]

# Count the bank's cells in its netlist
# Standard cells take their size from the loaded LEFs, the bank's memories from the platform's.
set netlist $::env(BANK_NETLIST)
if {[catch {open $netlist} channel]} {
  utl::error FLW 9203 "die: cannot read the bank's netlist $netlist"
}
set bank_cells 0
set bank_cell_area 0.0
set bank_macros 0
set bank_macro_area 0.0
while {[gets $channel line] >= 0} {
  if {![regexp {^\s+([A-Za-z_]\w*)\s+\S+\s*\($} $line -> name]} continue
  set master [$db findMaster $name]
  if {$master ne "NULL" && ![$master isBlock]} {
    incr bank_cells
    set bank_cell_area [expr {$bank_cell_area + [master_area $master]}]
    continue
  }
  set lef $::env(PLATFORM_DIR)/lef/$name.lef
  if {[catch {open $lef} lef_channel]} {
    utl::error FLW 9204 "die: no size for $name in the bank's netlist"
  }
  set text [read $lef_channel]
  close $lef_channel
  if {![regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $text -> width height]} {
    utl::error FLW 9205 "die: no SIZE in $lef"
  }
  incr bank_macros
  set bank_macro_area [expr {$bank_macro_area + $width * $height}]
}
close $channel
if {$bank_cells == 0 || $bank_macros != 6} {
  utl::error FLW 9206 "die: expected cells and 6 memories in $netlist, found $bank_cells and $bank_macros"
}
puts [format "die: top %d cells, %.0f um2, and %d register files, %.0f um2" \
  $top_cells $top_cell_area $regfiles $regfile_area]
puts [format "die: bank %d cells, %.0f um2, and %d memories, %.0f um2, in %.2f x %.2f um" \
  $bank_cells $bank_cell_area $bank_macros $bank_macro_area $bank_width $bank_height]

# Report the outline's utilization
# The outline is fixed (DIE_AREA): 198.99 x 397.98 um, from 42,709 um2 at 54% at the frozen synthesis.
# This step only reports how the current netlists fill it.
lassign $::env(DIE_AREA) x0 y0 x1 y1
set die_area [expr {($x1 - $x0) * ($y1 - $y0)}]
set flat_area [expr {$top_cell_area + $regfile_area + 4 * ($bank_cell_area + $bank_macro_area)}]
puts [format "die: %.3f x %.3f um, %.1f um2; every cell and macro %.0f um2, %.1f%%" \
  [expr {$x1 - $x0}] [expr {$y1 - $y0}] $die_area $flat_area [expr {100 * $flat_area / $die_area}]]
