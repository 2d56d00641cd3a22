# btb_top global routing layers

# Reserve part of each layer below M7 for the detailed router
# M2 and M3 keep a quarter and a fifth for the cells' pins. M4 to M6 keep a tenth, because the fill bus
# takes half of their tracks in the spine, and the bank windows' nets turn toward the crossing there:
# with a quarter reserved, 1,125 of horizontal overflow remained in the spine, the crossing and the
# banks' edges after 15 rounds, and with a tenth, 12 (all at the east banks' edges).
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.20
set_global_routing_layer_adjustment M4-M6 0.10

# Leave M7 whole in the top's region
set_global_routing_layer_adjustment M7 0

# Trim the M6 obstruction over each bank to the global router's tiles
# A 0.57 um tile that straddles a bank's edge facing the column has no horizontal capacity on any layer,
# and 2 to 5 nets beside the east banks kept their overflow there through 30 to 40 rounds. The bank
# keeps its M6 shapes within its core, 1.08 um inside its outline, so the obstruction can end at the
# first tile edge inside the bank.
set block [ord::get_db_block]
set m6 [[[ord::get_db] getTech] findLayer M6]
set tile 570
set column_centre [expr {[[$block getDieArea] xMax] / 2}]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $m6} continue
  set x0 [$box xMin]
  set x1 [$box xMax]
  if {$x0 > $column_centre} {
    set x0 [expr {(($x0 + $tile - 1) / $tile) * $tile}]
  } else {
    set x1 [expr {($x1 / $tile) * $tile}]
  }
  if {$x0 == [$box xMin] && $x1 == [$box xMax]} continue
  set y0 [$box yMin]
  set y1 [$box yMax]
  odb::dbObstruction_destroy $obstruction
  odb::dbObstruction_create $block $m6 $x0 $y0 $x1 $y1
  puts [format "global route: M6 obstruction trimmed to %.3f to %.3f um" [expr {$x0 / 1000.0}] [expr {$x1 / 1000.0}]]
}

# Keep the global router's wires off M7 over the banks
# No top net needs a bank's area: every pin stands in the column or the spine and every window faces
# the spine. With M7 open over the banks, nets along the column's edges climbed on M7 just inside a bank
# and needed a horizontal step there, where no layer is open, and 19 to 23 of overflow stayed after 25
# rounds. Closed, a trial on the same database fell to 2 after 15 rounds.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "btb_bank"} continue
  set box [$inst getBBox]
  set region [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] \
    [expr {[$box xMax] / 1000.0}] [expr {[$box yMax] / 1000.0}]]
  set_global_routing_region_adjustment $region -layer M7 -adjustment 1.0
}

set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Repair slew after global routing against 35% in hand instead of the 20% of placement
# On the clean run's layout the routed slew of net10585 (38 loads over 35 um) came out 1.55 times its
# estimate on the global routes (343 against 222 ps at SS), so a routed 320 ps limit needs the estimate
# under 208 ps.
set ::env(SLEW_MARGIN) 35
