# btb_top clock tree preparation

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# Drive the core clock from a root buffer at the spine's centre
# The clock pin is at the south centre, 175 um below the spine. One buffer at the spine's centre takes
# the whole net, so the tree is built from there and reaches the top's registers, the register files
# and the four bank clock pins at nearly equal distances.
set clock_net [[$block findBTerm clk] getNet]
set root_master [$db findMaster BUFx16f_ASAP7_75t_L]
set root [odb::dbInst_create $block $root_master clock_root]
set root_net [odb::dbNet_create $block clock_root_net]
$root_net setSigType CLOCK
foreach iterm [$clock_net getITerms] {
  $iterm disconnect
  $iterm connect $root_net
}
[$root findITerm A] connect $clock_net
[$root findITerm Y] connect $root_net

set die [$block getDieArea]
set bank [[$block findInst u_bank2] getBBox]
set spine_middle [expr {([$bank yMax] + [$die yMax] - [$bank getDY]) / 2}]
$root setLocation [expr {([$die xMin] + [$die xMax]) / 2}] $spine_middle
$root setPlacementStatus PLACED
detailed_placement
$root setPlacementStatus FIRM
lassign [$root getLocation] root_x root_y
puts [format "clock: root buffer at %.2f %.2f um" [expr {double($root_x) / $dbu}] [expr {double($root_y) / $dbu}]]

# Take the banks' and register files' clock pins off the tree
source flow/common/macro_clock_detach.tcl
