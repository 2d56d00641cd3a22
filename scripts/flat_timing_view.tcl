# Timing of btb_top through the bank's Liberty view

fconfigure stdout -buffering line
set mode $::env(FLAT_TIMING_MODE)
set corner $::env(FLAT_TIMING_CORNER)
set root [file normalize [file join [file dirname [info script]] ..]]
set table_file $::env(FLAT_TIMING_VIEW_TABLE)
set started [clock seconds]
file delete $table_file

proc note {message} {
  puts [format "flat_timing view %s %s %4d s: %s" $::mode $::corner [expr {[clock seconds] - $::started}] $message]
}

proc stop {message} {
  note "FAIL $message"
  exit 1
}

# Read the libraries and the bank's view
suppress_msg 1212
foreach library [concat $::env(FLAT_TIMING_VIEW_LIBERTY) [list $::env(FLAT_TIMING_BANK_VIEW)]] {
  if {[catch {read_liberty $library} error]} {
    stop "cannot read $library: $error"
  }
}
note "read the bank's view $::env(FLAT_TIMING_BANK_VIEW)"

# Link the top with the banks as Liberty cells
if {[catch {
  read_verilog $::env(FLAT_TIMING_TOP_NETLIST)
  link_design btb_top
} error]} {
  stop "unlinked design: $error"
}
set banks {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] ne "btb_bank"} continue
  if {[get_property $cell is_hierarchical]} {
    stop "[get_full_name $cell] is linked to a netlist, not to the bank's view"
  }
  lappend banks [get_full_name $cell]
}
if {[lsort $banks] ne {u_bank0 u_bank1 u_bank2 u_bank3}} {
  stop "unlinked instance: the top holds the banks {$banks}, not u_bank0 to u_bank3"
}

# Read the top's parasitics and constraints as sign-off does
if {$::env(FLAT_TIMING_TOP_SPEF) ne "" && [catch {read_spef $::env(FLAT_TIMING_TOP_SPEF)} error]} {
  stop "unread SPEF: $error"
}
set ::clock_tree_built 1
if {[catch {read_sdc $root/constraints/btb_top.$mode.sdc} error]} {
  stop "cannot read the top's $mode constraints: $error"
}
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
note "read the top's SPEF and $mode constraints"

# Find the worst path through each group of bank pins
set channel [open $table_file.[pid] w]
foreach {group direction patterns} $::env(FLAT_TIMING_PORT_GROUPS) {
  foreach bank [lsort $banks] {
    set pins {}
    foreach pattern $patterns {
      foreach pin [get_pins -quiet $bank/$pattern] {
        if {[get_property $pin direction] eq $direction} {
          lappend pins $pin
        }
      }
    }
    foreach side {max min} {
      set slack ""
      if {[llength $pins]} {
        set path [lindex [find_timing_paths -through $pins -path_delay $side -group_path_count 1] 0]
        if {$path ne ""} {
          set slack [get_property $path slack]
        }
      }
      puts $channel [join [list $bank $group $side $slack] \t]
    }
  }
  note "timed $group through the view"
}
puts $channel end
close $channel
file rename -force $table_file.[pid] $table_file
note "wrote $table_file"
