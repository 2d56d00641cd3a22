# btb_top die size

# Bound the width
# The die is twice as high as wide and takes the largest of three widths: every cell and macro of
# both levels at 54% of the die, the top's own cells and register files at 54% of the spine that the
# banks leave, and a 50 um spine, 30 um for the register files and 20 um for the fill corridor.
set utilization 0.54
set minimum_spine 50.0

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

# Work out the three widths
set flat_area [expr {$top_cell_area + $regfile_area + 4 * ($bank_cell_area + $bank_macro_area)}]
set flat_width [expr {sqrt($flat_area / $utilization / 2)}]
puts [format "die: flat %.0f um2 at %.0f%% needs %.0f um2, %.1f x %.1f um" \
  $flat_area [expr {100 * $utilization}] [expr {$flat_area / $utilization}] $flat_width [expr {2 * $flat_width}]]

# A spine of height h is (bank_height + h / 2) wide.
set spine_area [expr {($top_cell_area + $regfile_area) / $utilization}]
set spine [expr {-$bank_height + sqrt($bank_height * $bank_height + 2 * $spine_area)}]
set spine_width [expr {$bank_height + $spine / 2}]
puts [format "die: spine %.0f um2 at %.0f%% needs %.0f um2, a spine of %.1f um, %.1f x %.1f um" \
  [expr {$top_cell_area + $regfile_area}] [expr {100 * $utilization}] $spine_area $spine \
  $spine_width [expr {2 * $spine_width}]]

set minimum_width [expr {$bank_height + $minimum_spine / 2}]
puts [format "die: minimum spine %.0f um, %.1f x %.1f um" $minimum_spine $minimum_width [expr {2 * $minimum_width}]]

# Round up and set the outline
# A width in 0.27 um steps makes the height whole rows and the width whole sites, so the core fills
# the die.
set pitch 0.27
set width [expr {max($flat_width, $spine_width, $minimum_width)}]
set width [expr {ceil($width / $pitch - 1e-6) * $pitch}]
set height [expr {2 * $width}]
set die_area [expr {$width * $height}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) $::env(DIE_AREA)
puts [format "die: %.3f x %.3f um, spine %.2f um, flat utilization %.1f%%, spine utilization %.1f%%" \
  $width $height [expr {$height - 2 * $bank_height}] [expr {100 * $flat_area / $die_area}] \
  [expr {100 * ($top_cell_area + $regfile_area) / ($width * ($height - 2 * $bank_height))}]]
