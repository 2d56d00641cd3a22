# Scan chains by clock leaf

source flow/common/scan.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the pin on a net that carries the chain on, through buffers
proc chain_next {start visited} {
  set found {}
  set nets [list $start]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" && ![dict exists $visited [$inst getName]]} {
        lappend found $iterm
      } elseif {[string match "scan_out_*_buffer" [$inst getName]]} {
        lappend found $iterm
      } elseif {[string match BUF* [[$inst getMaster] getName]]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  if {[llength $found] != 1} {
    scan_fail "[$start getName] carries [llength $found] chain pins"
  }
  return [lindex $found 0]
}

# Tell whether a net reaches a hardened block's pin through buffers
proc scan_reaches_block {net} {
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        return 1
      }
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return 0
}

# Read each chain from its input buffer to its output buffer
# A chain that runs through a hardened block keeps the block's own order.
set chains {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} continue
  set start [$block findInst "scan_in_${index}_buffer"]
  if {$start eq "NULL" && [scan_reaches_block [$bterm getNet]]} {
    puts "scan: chain $index runs through a block"
    continue
  }
  if {$start eq "NULL"} {
    scan_fail "no buffer on [$bterm getName]"
  }
  set visited {}
  set flops {}
  set net [[$start findITerm Y] getNet]
  while {1} {
    set pin [chain_next $net $visited]
    set inst [$pin getInst]
    if {[[$pin getMTerm] getName] ne "SI"} break
    dict set visited [$inst getName] 1
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      scan_fail "[$inst getName] has no QN net"
    }
  }
  dict set chains $index [list $start $inst $flops]
}

# Order each chain by clock leaf
# Neighbours on different leaves see the clock's on-chip variation over their branches, about 12 ps at
# FF, against a hop of 16 ps. Each chain therefore takes its leaves in columns from its input port, and
# the flops of one leaf in columns inside it.
set leaf_hops 0
set old_nets {}
set reorder_report [open $::env(REPORTS_DIR)/4_scan_chains.txt w]
dict for {index chain} $chains {
  lassign $chain start end flops
  set leaves {}
  foreach inst $flops {
    lassign [scan_location $inst] x y
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] [list $x $y [list $inst]]
  }
  set units {}
  dict for {leaf members} $leaves {
    set sum_x 0
    set sum_y 0
    foreach member $members {
      incr sum_x [lindex $member 0]
      incr sum_y [lindex $member 1]
    }
    lappend units [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}] $leaf]
  }
  lassign [scan_location $start] start_x start_y
  set ordered {}
  foreach unit [scan_order $units $start_x $start_y [expr {10 * $dbu}]] {
    set members [dict get $leaves [lindex $unit 2]]
    foreach member [scan_order $members $start_x $start_y [expr {4 * $dbu}]] {
      lappend ordered [lindex $member 2 0]
    }
  }

  # Rewire the scan inputs in the new order
  foreach inst $flops {
    lappend old_nets [[$inst findITerm SI] getNet]
    [$inst findITerm SI] disconnect
  }
  set previous [[$start findITerm Y] getNet]
  set previous_leaf ""
  foreach inst $ordered {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    set leaf [[[$inst findITerm CLK] getNet] getName]
    if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
      incr leaf_hops
    }
    set previous_leaf $leaf
  }
  [$end findITerm A] disconnect
  [$end findITerm A] connect $previous
  puts "scan: chain $index reordered, [llength $ordered] flops on [dict size $leaves] leaves"
  puts $reorder_report "chain scan_in\[$index\] scan_out\[$index\] [llength $ordered]"
  foreach inst $ordered {
    puts $reorder_report "  [$inst getName]"
  }
}
close $reorder_report

# Remove buffers that drove scan inputs alone
set removed 0
while {[llength $old_nets]} {
  set net [lindex $old_nets 0]
  set old_nets [lrange $old_nets 1 end]
  if {[llength [$net getITerms]] != 1 || [llength [$net getBTerms]]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  set inst [$driver getInst]
  lappend old_nets [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr removed
}
puts "scan: $leaf_hops hops between clock leaves, $removed idle buffers removed"
