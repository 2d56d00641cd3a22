# Scan insertion

proc scan_fail {message} {
  utl::error FLW 9001 "scan: $message"
}

proc scan_input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Swap DFFHQN and DFFLQN for SDFH and SDFL
# The scan flops have QN only, as the flops they replace, so every stage of a chain inverts.
proc scan_swap_flops {enable_port} {
  set block [ord::get_db_block]
  set db [ord::get_db]

  set enable_bterm [$block findBTerm $enable_port]
  if {$enable_bterm eq "NULL" || [$enable_bterm getNet] eq "NULL"} {
    scan_fail "no net on port $enable_port"
  }
  set enable_net [$enable_bterm getNet]

  set flops {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^DFF[HL]QNx[123]_} $master_name]} {
      lappend flops $inst
    } elseif {[regexp {^(DFF|DHL|DLL)} $master_name]} {
      scan_fail "[$inst getName] ($master_name) has no scan twin"
    }
  }
  puts "scan: swapping [llength $flops] flops"

  set swapped 0
  foreach inst $flops {
    set name [$inst getName]
    set master_name [[$inst getMaster] getName]
    regexp {^DFF([HL])QNx([123])_(.*)$} $master_name -> edge drive suffix
    set scan_master [$db findMaster "SDF${edge}x${drive}_${suffix}"]
    if {$scan_master eq "NULL"} {
      scan_fail "no SDF${edge}x${drive}_${suffix} for $name"
    }

    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]

    # Keep the register's name on the scan flop
    $inst rename "${name}.unscanned"
    set scan [odb::dbInst_create $block $scan_master $name]
    odb::dbInst_destroy $inst

    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $enable_net
    $scan setOrient $orient
    $scan setLocation $x $y
    $scan setPlacementStatus $status
    incr swapped
  }
  puts "scan: swapped $swapped flops, SE on [$enable_net getName]"
}

# Trace a clock pin back to its port
# The trace passes buffers, inverters and clock gates, so a gated register counts with its clock.
proc scan_clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set clock_input [$driver findITerm CLK]
    if {$clock_input eq "NULL"} {
      set clock_input [scan_input_iterm $driver]
    }
    if {$clock_input eq ""} {
      return ""
    }
    set net [$clock_input getNet]
  }
  return ""
}

proc scan_location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Find the one flop whose D a flop's output reaches through at most three gates
proc scan_next_flop {inst} {
  set found {}
  set nets [list [[$inst findITerm QN] getNet]]
  for {set depth 0} {$depth < 4} {incr depth} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [$iterm getInst] eq $inst} continue
        set load [$iterm getInst]
        if {[regexp {^SDF[HL]x} [[$load getMaster] getName]]} {
          if {[[$iterm getMTerm] getName] eq "D"} {
            dict set found $load 1
          }
        } else {
          foreach output [$load getITerms] {
            if {[$output isOutputSignal]} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  if {[dict size $found] != 1} {
    return ""
  }
  return [lindex [dict keys $found] 0]
}

# Order flops in columns, up one and down the next, from the column nearest the start
proc scan_order {units start_x start_y column_width} {
  set columns {}
  foreach unit $units {
    lassign $unit x y
    dict lappend columns [expr {int(floor($x / $column_width))}] $unit
  }
  set keys [lsort -integer [dict keys $columns]]
  set start_column [expr {int(floor($start_x / $column_width))}]
  if {abs([lindex $keys 0] - $start_column) > abs([lindex $keys end] - $start_column)} {
    set keys [lreverse $keys]
  }

  set ordered {}
  set upward 1
  foreach key $keys {
    set column [lsort -real -index 1 [dict get $columns $key]]
    if {!$upward} {
      set column [lreverse $column]
    }
    lappend ordered {*}$column
    set upward [expr {!$upward}]
  }
  return $ordered
}

proc scan_bterm_location {block bterm} {
  set box [$bterm getBBox]
  if {[$bterm getFirstPinPlacementStatus] ne "NONE" && [$box xMax] > [$box xMin]} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set die [$block getDieArea]
  return [list [expr {([$die xMin] + [$die xMax]) / 2}] [$die yMin]]
}

# Stitch the chains
# Each entry of chains is {clock scan_in scan_out}, and every scan port gets a buffer_cell. The flops
# of one clock are shared out among its chains in vertical slices. A synchronizer's first stage always
# shifts straight into its second stage, so no chain ends on a first stage and no first stage feeds
# another flop.
proc scan_stitch_chains {chains column_width_um buffer_cell report_file} {
  set ::scan_buffer_cell $buffer_cell
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set column_width [expr {int($column_width_um * $dbu)}]

  # Group the scan flops by clock
  set by_clock {}
  foreach inst [$block getInsts] {
    if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} continue
    if {![$inst isPlaced]} {
      scan_fail "[$inst getName] is not placed"
    }
    set root [scan_clock_root [$inst findITerm CLK]]
    if {$root eq ""} {
      scan_fail "clock of [$inst getName] reaches no port"
    }
    dict lappend by_clock $root $inst
  }

  # Pair each synchronizer's first stage with its second
  # The first stage keeps its register's name, and the second stage is the one flop that its output
  # reaches through the reset gating.
  set second_stages {}
  set partner {}
  foreach inst [concat {*}[dict values $by_clock]] {
    if {![string match "*first_stage*" [$inst getName]]} continue
    set second [scan_next_flop $inst]
    if {$second eq ""} {
      scan_fail "no single second stage after [$inst getName]"
    }
    dict set partner $inst $second
    dict set second_stages $second 1
  }

  set clocks_used {}
  foreach chain $chains {
    lassign $chain clock scan_in scan_out
    dict lappend clocks_used $clock $chain
  }
  dict for {clock flops} $by_clock {
    if {![dict exists $clocks_used $clock]} {
      scan_fail "[llength $flops] flops on $clock have no chain"
    }
  }

  set report [open $report_file w]
  dict for {clock clock_chains} $clocks_used {
    if {![dict exists $by_clock $clock]} {
      scan_fail "no flops on $clock for its chains"
    }

    # Refuse chains of mixed edges, which would need lockup latches
    set edges {}
    foreach inst [dict get $by_clock $clock] {
      dict set edges [string index [[$inst getMaster] getName] 3] 1
    }
    if {[dict size $edges] > 1} {
      scan_fail "flops of both edges on $clock"
    }

    # Build units of one flop, or a first stage with its second
    set units {}
    foreach inst [dict get $by_clock $clock] {
      if {[dict exists $second_stages $inst]} continue
      lassign [scan_location $inst] x y
      set members [list $inst]
      if {[dict exists $partner $inst]} {
        lappend members [dict get $partner $inst]
      }
      lappend units [list $x $y $members]
    }

    # Slice the clock's flops west to east, one slice a chain
    set units [lsort -real -index 0 $units]
    set chain_count [llength $clock_chains]
    set total [llength $units]
    set first 0
    for {set index 0} {$index < $chain_count} {incr index} {
      set last [expr {($index + 1) * $total / $chain_count - 1}]
      set slice [lrange $units $first $last]
      set first [expr {$last + 1}]

      lassign [lindex $clock_chains $index] clock scan_in scan_out
      set in_bterm [$block findBTerm $scan_in]
      set out_bterm [$block findBTerm $scan_out]
      if {$in_bterm eq "NULL" || $out_bterm eq "NULL"} {
        scan_fail "no port $scan_in or $scan_out"
      }

      lassign [scan_bterm_location $block $in_bterm] start_x start_y
      set ordered {}
      foreach unit [scan_order $slice $start_x $start_y $column_width] {
        lappend ordered {*}[lindex $unit 2]
      }
      scan_connect $block $in_bterm $out_bterm $ordered
      puts "scan: chain $scan_in -> $scan_out on $clock, [llength $ordered] flops"
      puts $report "chain $scan_in $scan_out $clock [llength $ordered]"
      foreach inst $ordered {
        puts $report "  [$inst getName]"
      }
    }
  }
  close $report
}

# Name a scan port's buffer and net without brackets
# A name such as scan_in[0].scan_buffer is read back from a netlist or SPEF as a bus bit, which leaves
# its net unannotated.
proc scan_port_stem {bterm} {
  return [string map {[ _ ] {}} [$bterm getName]]
}

# Buffer a scan port
# The chains are stitched after the flow has buffered its ports, so each scan port gets its own buffer.
proc scan_port_buffer {block bterm name} {
  set master [[ord::get_db] findMaster $::scan_buffer_cell]
  if {$master eq "NULL"} {
    scan_fail "no buffer cell $::scan_buffer_cell"
  }
  set buffer [odb::dbInst_create $block $master $name]
  set box [$bterm getBBox]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Wire one chain from its input port through the flops to its output port
proc scan_connect {block in_bterm out_bterm ordered} {
  set port_net [$in_bterm getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block [$in_bterm getName]]
    $in_bterm connect $port_net
  }
  if {[llength [$port_net getITerms]]} {
    scan_fail "[$in_bterm getName] already drives cells"
  }
  set stem [scan_port_stem $in_bterm]
  set buffer [scan_port_buffer $block $in_bterm "${stem}_buffer"]
  [$buffer findITerm A] connect $port_net
  set previous [odb::dbNet_create $block "${stem}_chain"]
  [$buffer findITerm Y] connect $previous

  foreach inst $ordered {
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
      scan_fail "[$inst getName] is already in a chain"
    }
    $scan_input connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName].scan"]
      $output connect $previous
    }
  }

  # Drive the output port from a buffer after the last flop
  # The RTL ties the port low, so its net loses the tie cell, unless that net also ties other pins.
  set port_net [$out_bterm getNet]
  set ties {}
  set others 0
  if {$port_net ne "NULL"} {
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal] && [string match "TIE*" [[[$iterm getInst] getMaster] getName]]} {
        lappend ties [$iterm getInst]
      } else {
        incr others
      }
    }
  }
  if {$port_net ne "NULL" && $others == 0 && [llength [$port_net getBTerms]] == 1} {
    foreach tie $ties {
      odb::dbInst_destroy $tie
    }
  } else {
    $out_bterm disconnect
    set port_net [odb::dbNet_create $block "[scan_port_stem $out_bterm]_chain"]
    $out_bterm connect $port_net
  }
  set buffer [scan_port_buffer $block $out_bterm "[scan_port_stem $out_bterm]_buffer"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $port_net
}
