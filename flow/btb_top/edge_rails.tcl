# btb_top edge rails

# Join the rails that lie on the die's edge to the straps above them
# Where the core fills the die, the first row's ground rail runs along the die's south edge, and the grid
# builder drops the via stacks there because they would reach past the die. The rows along that edge
# were left without ground. Each such rail gets a copy of the stacks that join the same net's rail two
# rows further in, at the same places. The copies reach past the edge by less than the straps do.
# A stack beside a port is left out, as the port's wire leaves the edge on M3 there.
# The core now leaves a row out at the north and south edges (config.mk), so no rail lies on an edge
# and this step finds nothing to join.
set block [ord::get_db_block]
set die [$block getDieArea]
set row_pitch [expr {2 * [[[lindex [$block getRows] 0] getBBox] dy]}]
set m2 [[[ord::get_db] getTech] findLayer M2]
# List the ports on the south and north edges, whose wires leave the edge on the first tracks
set ::edge_pins {}
foreach bterm [$block getBTerms] {
  set box [$bterm getBBox]
  if {[$box yMin] <= [$die yMin] + 500 || [$box yMax] >= [$die yMax] - 500} {
    lappend ::edge_pins [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}

# Tell whether a stack at x would stand within 0.3 um of a port
proc near_edge_pin {x} {
  foreach pin_x $::edge_pins {
    if {abs($pin_x - $x) < 300} {
      return 1
    }
  }
  return 0
}

set added 0
set skipped 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]

  # Find the net's rails on the die's south and north edges
  set edge_rails {}
  set shapes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      lappend shapes $box
      if {[$box isVia] || [$box getTechLayer] ne $m2} continue
      set centre [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$centre == [$die yMin]} {
        lappend edge_rails [list $box $centre [expr {$centre + $row_pitch}]]
      } elseif {$centre == [$die yMax]} {
        lappend edge_rails [list $box $centre [expr {$centre - $row_pitch}]]
      }
    }
  }

  foreach edge_rail $edge_rails {
    lassign $edge_rail rail edge_y inner_y
    set x0 [$rail xMin]
    set x1 [$rail xMax]

    # Skip a rail that already has vias
    set joined 0
    foreach box $shapes {
      if {[$box isVia] && [lindex [$box getViaXY] 1] == $edge_y && [$box xMin] >= $x0 && [$box xMax] <= $x1} {
        set joined 1
        break
      }
    }
    if {$joined} continue

    # Copy the inner rail's vias and via pads onto the edge rail
    set swire [odb::dbSWire_create $net ROUTED]
    set copies 0
    foreach box $shapes {
      if {[$box xMin] < $x0 || [$box xMax] > $x1} continue
      if {[$box isVia]} {
        lassign [$box getViaXY] x y
        if {$y != $inner_y} continue
        if {[$box getDX] < 1000 && [near_edge_pin $x]} {
          incr skipped
          continue
        }
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          odb::dbSBox_create $swire [$box getTechVia] $x $edge_y [$box getWireShapeType]
        } else {
          odb::dbSBox_create $swire $via $x $edge_y [$box getWireShapeType]
        }
        incr copies
      } elseif {[$box getTechLayer] ne $m2 && [[$box getTechLayer] getName] ne "M1" && \
                ([$box yMin] + [$box yMax]) / 2 == $inner_y && [$box getDY] < $row_pitch / 4} {
        if {[near_edge_pin [expr {([$box xMin] + [$box xMax]) / 2}]]} {
          incr skipped
          continue
        }
        set shift [expr {$edge_y - $inner_y}]
        odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] [expr {[$box yMin] + $shift}] \
          [$box xMax] [expr {[$box yMax] + $shift}] [$box getWireShapeType]
        incr copies
      }
    }
    puts [format "edge rails: %s rail at y %.3f um from %.3f to %.3f um, %d shapes copied" $net_name \
      [expr {$edge_y / 1000.0}] [expr {$x0 / 1000.0}] [expr {$x1 / 1000.0}] $copies]
    incr added $copies
  }
}
puts "edge rails: $added shapes added, $skipped left out beside ports"
