# Bank port paths at the top

# For each bank and each direction, report the longest distance between a bank port and the top's
# register at the other end of its worst path, and that path's slack at SS. The budgets hold in every
# placement where each slack is positive.

set database $::env(PORT_PATHS_DB)
if {![file exists $database]} {
  puts "ports: cannot run: no database $database"
  exit 1
}
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $database
set ::clock_tree_built 1
read_sdc constraints/btb_top.func.sdc
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
puts "ports: $database at SS, functional constraints"

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc pin_location {pin_name} {
  set block [ord::get_db_block]
  set iterm [$block findITerm $pin_name]
  if {$iterm eq "NULL"} {
    return ""
  }
  lassign [$iterm getAvgXY] found x y
  return [list $x $y]
}

set failed 0
puts [format "ports: %-8s %-4s %-9s %8s %10s %10s" bank orient direction pins "far (um)" "slack (ps)"]
foreach name {u_bank0 u_bank1 u_bank2 u_bank3} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    puts "ports: cannot run: no $name"
    exit 1
  }
  foreach direction {in out} {
    set farthest 0.0
    set worst ""
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set port [[$iterm getMTerm] getName]
      if {[string match "scan_*" $port] || $port eq "clk"} continue
      if {$direction eq "in" && ![$iterm isInputSignal]} continue
      if {$direction eq "out" && ![$iterm isOutputSignal]} continue
      set pin "$name/$port"
      if {$direction eq "in"} {
        set paths [find_timing_paths -to [get_pins $pin] -path_delay max]
      } else {
        set paths [find_timing_paths -from [get_pins $pin] -path_delay max]
      }
      if {![llength $paths]} continue
      incr count
      set path [lindex $paths 0]
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
      if {$direction eq "in"} {
        set other [get_full_name [get_property $path startpoint]]
      } else {
        set other [get_full_name [get_property $path endpoint]]
      }
      set far_end [pin_location $other]
      lassign [$iterm getAvgXY] found x y
      if {$far_end ne ""} {
        lassign $far_end other_x other_y
        set distance [expr {double(abs($other_x - $x) + abs($other_y - $y)) / $dbu}]
        set farthest [expr {max($farthest, $distance)}]
      }
    }
    if {!$count} {
      puts "ports: MISS $name has no timed $direction ports"
      set failed 1
      continue
    }
    puts [format "ports: %-8s %-4s %-9s %8d %10.1f %10.1f" $name [$inst getOrient] $direction $count $farthest $worst]
    if {$worst < 0} {
      set failed 1
    }
  }
}
if {$failed} {
  puts "ports: FAIL"
  exit 1
}
puts "ports: PASS"
