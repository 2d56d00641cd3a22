# Clock arrival at the top's clock pins
#
# Usage: GROUPS_DB=<odb> GROUPS_SDC=<sdc> GROUPS_OUT=<tsv> BANK_VIEWS=<bank views folder>
#        [GROUPS_SPEF=<spef>] PLATFORM_DIR=$FLOW_HOME/platforms/asap7 openroad -no_init -exit scripts/clock_groups.tcl
#
# One line a clock pin below clk, at SS: kind (register, bank or memory), pin, clock gate above it or root,
# location in um, late arrival in ps, and the clock cells from the port with their output arrivals. Without
# GROUPS_SPEF the wires are estimated on the global routes, or on placement where there are none.

foreach name {GROUPS_DB GROUPS_SDC GROUPS_OUT BANK_VIEWS PLATFORM_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "clock groups: ERROR: $name is not set"
    exit 1
  }
}
foreach file [list $::env(GROUPS_DB) $::env(GROUPS_SDC) $::env(BANK_VIEWS)/btb_bank_slow.lib] {
  if {![file readable $file]} {
    puts "clock groups: ERROR: $file missing"
    exit 1
  }
}
foreach lib [glob $::env(PLATFORM_DIR)/lib/NLDM/*SS*.lib*] {
  read_liberty $lib
}
read_liberty $::env(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
read_liberty $::env(BANK_VIEWS)/btb_bank_slow.lib
read_db $::env(GROUPS_DB)
set ::clock_tree_built 1
read_sdc $::env(GROUPS_SDC)
source flow/common/wire_rc.tcl
set_propagated_clock [all_clocks]
if {[info exists ::env(GROUPS_SPEF)] && $::env(GROUPS_SPEF) ne ""} {
  read_spef $::env(GROUPS_SPEF)
  set source spef
} elseif {[catch {estimate_parasitics -global_routing}]} {
  estimate_parasitics -placement
  set source placement
} else {
  set source global_routing
}

# Build the timing graph before reading properties, which don't build it
report_worst_slack -max

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc late {name} {
  set value [get_property [get_pins $name] arrival_max_rise]
  if {![string is double -strict $value]} {
    return -1
  }
  return $value
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

set out [open $::env(GROUPS_OUT) w]
puts $out "kind\tpin\tgroup\tx\ty\tarrival\tchain"
set ::lines 0
proc walk {net group chain} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set name [$master getName]
    lassign [$iterm getAvgXY] found x y
    set place [format "%.2f\t%.2f" [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
    if {[$master isBlock]} {
      set kind [expr {$name eq "btb_bank" ? "bank" : "memory"}]
      puts $::out [format "%s\t%s\t%s\t%s\t%.1f\t%s" $kind [pin_name $iterm] $group $place [late [pin_name $iterm]] [join $chain " "]]
      incr ::lines
    } elseif {[regexp {^(BUF|HB|INV|CKINV|ICG)} $name]} {
      set output [output_net $inst]
      if {$output eq "NULL"} continue
      set output_pin [pin_name [$output getFirstOutput]]
      set step [format "%s:%s:%.1f" [$inst getName] $name [late $output_pin]]
      if {[string match ICG* $name]} {
        walk $output [$inst getName] [concat $chain [list $step]]
      } else {
        walk $output $group [concat $chain [list $step]]
      }
    } else {
      puts $::out [format "register\t%s\t%s\t%s\t%.1f\t%s" [pin_name $iterm] $group $place [late [pin_name $iterm]] [join $chain " "]]
      incr ::lines
    }
  }
}
set ::dbu $dbu
set ::out $out
walk [[$block findBTerm clk] getNet] root {}
close $out
if {$::lines == 0} {
  puts "clock groups: ERROR: no clock pin below clk"
  exit 1
}
puts "clock groups: $::lines clock pins from $::env(GROUPS_DB) ($source parasitics) in $::env(GROUPS_OUT)"
