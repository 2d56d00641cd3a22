# Flat timing of btb_top and its banks

fconfigure stdout -buffering line
set mode $::env(FLAT_TIMING_MODE)
set corner $::env(FLAT_TIMING_CORNER)
set development [expr {[info exists ::env(FLAT_TIMING_DEVELOPMENT)] && $::env(FLAT_TIMING_DEVELOPMENT) eq "1"}]
set reports $::env(FLAT_TIMING_REPORTS)
set work $::env(FLAT_TIMING_WORK)
set root [file normalize [file join [file dirname [info script]] ..]]
set started [clock seconds]
set misses {}

file mkdir $reports
set summary_file [file join $reports ${mode}_$corner.summary.txt]
set paths_file [file join $reports ${mode}_$corner.paths.txt]
set verdict_file [file join $reports ${mode}_$corner.verdict.txt]
file delete $summary_file $paths_file $verdict_file

# Report progress, misses and failures
proc note {message} {
  puts [format "flat_timing %s %s %4d s: %s" $::mode $::corner [expr {[clock seconds] - $::started}] $message]
}

proc miss {message} {
  note "MISS $message"
  lappend ::misses $message
}

proc stop {message} {
  note "FAIL $message"
  set channel [open $::verdict_file w]
  puts $channel "FAIL $::mode $::corner: $message"
  close $channel
  exit 1
}

# Name the level of a pin or instance
proc level {name} {
  if {[regexp {^(u_bank\d+)/} $name -> bank]} {
    return $bank
  }
  return top
}

# Capture a report in the caller's scope
# OpenSTA's with_output_to_variable runs its body in a scope of its own and drops its errors.
proc capture {script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} error]
  set text [sta::redirect_string_end]
  if {$failed} {
    return -code error $error
  }
  return $text
}

# Count the loads of a driver across both levels
proc load_count {pin} {
  set loads 0
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] eq "wire"} {
        incr loads
      }
    }
    $edges finish
  }
  return $loads
}

# Format picoseconds
proc ps {value} {
  if {![string is double -strict $value]} {
    return $value
  }
  return [format %.1f $value]
}

# Check the inputs
set top_netlist $::env(FLAT_TIMING_TOP_NETLIST)
set bank_netlist $::env(FLAT_TIMING_BANK_NETLIST)
set top_spef $::env(FLAT_TIMING_TOP_SPEF)
set bank_spef $::env(FLAT_TIMING_BANK_SPEF)
set top_sdc $root/constraints/btb_top.$mode.sdc
set bank_sdc $root/constraints/btb_bank.$mode.sdc
set libraries $::env(FLAT_TIMING_LIBERTY)
set bank_views $root/build/btb_bank/results/asap7/btb_bank/base
if {[info exists ::env(FLAT_TIMING_BANK_VIEWS)] && $::env(FLAT_TIMING_BANK_VIEWS) ne ""} {
  set bank_views $::env(FLAT_TIMING_BANK_VIEWS)
}
set bank_view [file normalize [file join $bank_views btb_bank_[expr {$corner eq "FF" ? "fast" : "slow"}].lib]]
set limits_file $root/scripts/flat_timing.limits
if {[info exists ::env(FLAT_TIMING_CLOCK_LIMITS)] && $::env(FLAT_TIMING_CLOCK_LIMITS) ne ""} {
  set limits_file $::env(FLAT_TIMING_CLOCK_LIMITS)
}
note "top netlist $top_netlist, bank netlist $bank_netlist"
note "top SPEF $top_spef, bank SPEF $bank_spef"
note "bank view $bank_view, clock limits $limits_file"

set inputs [list "top netlist" $top_netlist "bank netlist" $bank_netlist "bank SPEF" $bank_spef \
  "top constraints" $top_sdc "bank constraints" $bank_sdc "bank view" $bank_view "clock limits" $limits_file]
foreach library $libraries {
  lappend inputs Liberty $library
}
set top_unread [expr {$development && ![file exists $top_spef]}]
if {$top_unread} {
  note "DEVELOPMENT run: the top's nets go without parasitics"
  set top_spef ""
} else {
  lappend inputs "top SPEF" $top_spef
}
foreach {what path} $inputs {
  if {![file isfile $path] || ![file readable $path] || [file size $path] == 0} {
    stop "missing input: $what $path"
  }
}

# Read the clock limits
set channel [open $limits_file]
set limit_text [read $channel]
close $channel
set clock_limits {}
foreach line [split $limit_text \n] {
  set line [string trim [regsub {#.*$} $line {}]]
  if {$line eq ""} continue
  if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
    stop "unreadable clock limit in $limits_file: $line"
  }
  dict set clock_limits {*}$line
}
foreach key {insertion top_skew bank_skew cross_skew} {
  if {![dict exists $clock_limits $key]} {
    stop "missing input: no $key limit in $limits_file"
  }
}
note "clock limits: [join [lmap {key value} $clock_limits { list $key $value }] {, }] ps"

# Check what the constraints source
# The mode's constraints source the sign-off helper for their port budgets. It runs in plain sta, but it
# must be there, and nothing else may be sourced that plain sta lacks.
set channel [open $top_sdc]
set constraints [read $channel]
close $channel
foreach {line sourced} [regexp -all -inline -line {^\s*source\s+(\S+)} $constraints] {
  if {![file readable $sourced]} {
    stop "missing input: $sourced, which $top_sdc sources"
  }
  note "the constraints source $sourced"
}

# Free the clock gates' rising edge
# OpenSTA drops an ICG's unconditioned rising CLK to GCLK arc as soon as the condition of its falling arc,
# ENA + !ENA * SE, is held at 1, so in shift mode (scan_en at 1) every gated register would go unclocked.
# The cell passes both edges whenever it is open, so a copy of each sequential library without that
# condition is read instead.
file mkdir $work/liberty
set read_libraries {}
foreach library $libraries {
  if {![string match *_SEQ_* [file tail $library]]} {
    lappend read_libraries $library
    continue
  }
  if {[file extension $library] eq ".gz"} {
    set text [exec gzip -dc $library]
  } else {
    set channel [open $library]
    set text [read $channel]
    close $channel
  }
  set gates [regexp -all {clock_gating_integrated_cell} $text]
  set freed [regsub -all {(timing_type : combinational_fall;\s*\n)\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\n} \
    $text {\1} text]
  if {$freed != $gates} {
    stop "[file tail $library]: freed $freed clock gate arcs for $gates clock gates"
  }
  set copy $work/liberty/[file tail $library]
  if {[file extension $copy] eq ".gz"} {
    set copy [file rootname $copy]
  }
  set temporary $copy.[pid]
  set channel [open $temporary w]
  puts -nonewline $channel $text
  close $channel
  file rename -force $temporary $copy
  lappend read_libraries $copy
}
note "freed the rising arc of the clock gates in [llength [lsearch -all $read_libraries $work/*]] sequential libraries"

# Time the top through the bank's Liberty view
# A session of its own reads the top with each bank as its view, as the top's sign-off does, and gives the
# worst path through each group of bank pins for the table below. Scan ports are timed in shift mode alone,
# because functional mode holds scan_en low.
if {$mode eq "func"} {
  set port_groups {
    lookup input {lookup_*} demote input {demote_*} invalidate input {invalidate_*} rst_n input {rst_n}
    result output {result_*} event output {event_*}
  }
} else {
  set port_groups {scan_in input {scan_in*} scan_out output {scan_out*}}
}
set view_table $work/${mode}_$corner.view.tsv
set view_log $work/${mode}_$corner.view.log
set threads [expr {[info exists ::env(FLAT_TIMING_THREADS)] ? $::env(FLAT_TIMING_THREADS) : 4}]
set ::env(FLAT_TIMING_VIEW_LIBERTY) $read_libraries
set ::env(FLAT_TIMING_BANK_VIEW) $bank_view
set ::env(FLAT_TIMING_VIEW_TABLE) $view_table
set ::env(FLAT_TIMING_PORT_GROUPS) $port_groups
set ::env(FLAT_TIMING_TOP_SPEF) $top_spef
note "timing the top through the bank's view, log $view_log"
if {[catch {exec sta -no_init -no_splash -threads $threads -exit $root/scripts/flat_timing_view.tcl >& $view_log} error]
    || ![file exists $view_table]} {
  stop "the view session failed (log $view_log)"
}
set view_slack {}
set channel [open $view_table]
set view_lines [split [string trim [read $channel]] \n]
close $channel
if {[lindex $view_lines end] ne "end"} {
  stop "missing report section: $view_table is cut short"
}
foreach line [lrange $view_lines 0 end-1] {
  lassign [split $line \t] bank group side value
  dict set view_slack $bank $group $side $value
}
note "read the view's worst slack at [expr {[llength $view_lines] - 1}] bank port groups and sides"

# Read the libraries
# The kit's SIMPLE libraries give timing groups on output pins, which OpenSTA skips with warning 1212.
suppress_msg 1212
foreach library $read_libraries {
  if {[catch {read_liberty $library} error]} {
    stop "cannot read $library: $error"
  }
}
note "read [llength $read_libraries] Liberty files"

# Link both levels
if {[catch {
  read_verilog $bank_netlist
  read_verilog $top_netlist
  set link_log [capture {link_design -no_black_boxes btb_top}]
} error]} {
  stop "unlinked design: $error"
}
set unfound [regexp -all -inline -line {^Warning.* not found.*$} $link_log]
if {[llength $unfound] || [catch {get_cells *}]} {
  stop "unlinked instance: [llength $unfound] modules or cells not found, first: [lindex $unfound 0]"
}
set banks {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] ne "btb_bank"} continue
  if {![get_property $cell is_hierarchical]} {
    stop "[get_full_name $cell] is linked to a library cell, not to the bank's netlist"
  }
  lappend banks [get_full_name $cell]
}
set banks [lsort $banks]
if {$banks ne {u_bank0 u_bank1 u_bank2 u_bank3}} {
  stop "unlinked instance: the top holds the banks {$banks}, not u_bank0 to u_bank3"
}
set leaves [get_cells -hierarchical -filter "is_hierarchical == 0" *]
set unlinked 0
foreach cell $leaves {
  if {[get_lib_cells -quiet -of_objects $cell] eq ""} {
    incr unlinked
  }
}
if {$unlinked} {
  stop "unlinked instance: $unlinked cells have no Liberty cell"
}
note "linked btb_top with [llength $leaves] cells in both levels"

# Read the parasitics
set spef_reads {}
if {$top_spef ne ""} {
  lappend spef_reads top $top_spef
}
foreach bank $banks {
  lappend spef_reads $bank $bank_spef
}
set spef_warnings {}
foreach {where spef} $spef_reads {
  set arguments [expr {$where eq "top" ? {} : [list -path $where]}]
  if {[catch {set log [capture {read_spef {*}$arguments $spef}]} error]} {
    stop "unread SPEF: $spef for $where: $error"
  }
  set warnings [regexp -all -inline -line {^Warning.*$} $log]
  dict set spef_warnings $where [llength $warnings]
  if {[llength $warnings]} {
    miss "SPEF $spef for $where gave [llength $warnings] warnings, first: [lindex $warnings 0]"
  }
  note "read $spef for $where"
}

# Check the annotation
# A driver with no load has nothing to time and is counted apart (memory outputs left open, dummy clock
# loads). Without the top's parasitics every driver of the top is unannotated, which a development run allows.
set annotation [capture {report_parasitic_annotation -report_unannotated}]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> total_unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> total_partial]} {
  stop "missing report section: report_parasitic_annotation gave no counts"
}
foreach where [concat top $banks] {
  foreach count {loaded open partial} {
    dict set annotation_counts $where $count 0
  }
}
set section ""
set partial_driver ""
set unfound 0
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ unannotated} $line]} {
    set section unannotated
  } elseif {[regexp {^Found \d+ partially} $line]} {
    set section partial
  } elseif {$section eq "unannotated" && [regexp {^ (\S+)$} $line -> name]} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      incr unfound
      continue
    }
    set count [expr {[load_count $pin] > 0 ? "loaded" : "open"}]
    dict with annotation_counts [level $name] { incr $count }
  } elseif {$section eq "partial" && [regexp {^ (\S+)$} $line -> name]} {
    set partial_driver $name
    dict with annotation_counts [level $name] { incr partial }
  } elseif {$section eq "partial" && [regexp {^  (\S+)$} $line -> name]} {
    if {!$top_unread || ([level $partial_driver] ne "top" && [level $name] ne "top")} {
      dict set partial_misses $partial_driver 1
    }
  }
}
dict for {where counts} $annotation_counts {
  set loaded [dict get $counts loaded]
  if {$loaded && !($top_unread && $where eq "top")} {
    miss "unannotated nets: $loaded drivers with loads in $where have no parasitics"
  }
}
if {$unfound} {
  miss "unannotated nets: $unfound unannotated drivers could not be found by name"
}
if {[info exists partial_misses]} {
  miss "unannotated nets: [dict size $partial_misses] drivers have loads without parasitics, first [lindex [dict keys $partial_misses] 0]"
}
note "checked the annotation: $total_unannotated unannotated and $total_partial partially annotated drivers"

# Read the mode's constraints
# Every level's tree is built, so the helper that the constraints source counts port budgets from the
# registers' mean clock arrival, here over both levels.
set ::clock_tree_built 1
if {[catch {read_sdc $top_sdc} error]} {
  stop "cannot read $top_sdc: $error"
}
set_propagated_clock [all_clocks]
note "read $top_sdc"

# Apply the bank's memory derates
# Only the library-cell derates of the bank's constraints apply inside the banks. Its clocks and port
# budgets describe the bank's boundary, which the flat design times as wires.
set channel [open $bank_sdc]
set bank_constraints [read $channel]
close $channel
set derates [regexp -all -inline -line {^\s*set_timing_derate\s.*get_lib_cells.*$} $bank_constraints]
if {![llength $derates]} {
  stop "missing input: $bank_sdc gives no memory derates"
}
foreach derate $derates {
  eval $derate
  note "applied [string trim $derate]"
}

# Find unclocked registers
set registers {}
foreach pin [all_registers -clock_pins] {
  if {![get_property [get_cells -of_objects $pin] is_memory]} {
    lappend registers $pin
  }
}
set memory_pins {}
foreach cell [get_cells -hierarchical -filter "is_memory == 1" *] {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin is_clock]} {
      lappend memory_pins $pin
    }
  }
}
set unclocked 0
foreach pin [concat $registers $memory_pins] {
  if {![string is double -strict [get_property $pin arrival_max_rise]]} {
    incr unclocked
  }
}
if {$unclocked} {
  miss "$unclocked register or memory clock pins have no clock arrival"
}
note "timed [llength $registers] register and [llength $memory_pins] memory clock pins"

# Measure slack
set slack {}
foreach {check side} {setup max hold min} {
  set text [capture {report_worst_slack -$side -digits 1}]
  if {![regexp "worst slack $side (\\S+)" $text -> worst] || ![string is double -strict $worst]} {
    stop "missing report section: worst $check slack ($text)"
  }
  set text [capture {report_tns -$side -digits 1}]
  if {![regexp "tns $side (\\S+)" $text -> total] || ![string is double -strict $total]} {
    stop "missing report section: $check TNS ($text)"
  }
  set violating [sta::endpoint_violation_count $side]
  dict set slack $check [list $worst $total $violating]
  if {$worst < 0} {
    miss "negative $check slack: [ps $worst] ps at $violating endpoints"
  }
  note "$check: worst [ps $worst] ps, TNS [ps $total] ps, $violating violating endpoints"
}

# Split slack by the level of the endpoint
foreach where [concat top $banks] {
  foreach side {max min} {
    dict set level_slack $where $side [list "" 0.0 0]
  }
}
foreach endpoint [sta::endpoints] {
  set where [level [get_full_name $endpoint]]
  foreach side {max min} {
    set value [get_property $endpoint slack_$side]
    if {![string is double -strict $value]} continue
    lassign [dict get $level_slack $where $side] worst total violating
    if {$worst eq "" || $value < $worst} {
      set worst $value
    }
    if {$value < 0} {
      set total [expr {$total + $value}]
      incr violating
    }
    dict set level_slack $where $side [list $worst $total $violating]
  }
}
foreach {check side} {setup max hold min} {
  set violating 0
  dict for {where sides} $level_slack {
    incr violating [lindex [dict get $sides $side] 2]
  }
  if {$violating != [lindex [dict get $slack $check] 2]} {
    miss "report sections disagree: $violating violating $check endpoints by level, [lindex [dict get $slack $check] 2] in all"
  }
}
note "split slack by the level of [sta::endpoint_count] endpoints"

# List the worst paths
set path_lines {}
foreach {check side} {setup max hold min} {
  set ends [find_timing_paths -path_delay $side -group_path_count 12 -endpoint_path_count 1 -sort_by_slack]
  set rows {}
  foreach end $ends {
    set start [get_property $end startpoint]
    set finish [get_property $end endpoint]
    set launch_clock [get_property $end startpoint_clock]
    set capture_clock [get_property $end endpoint_clock]
    set start_name [get_full_name $start]
    set finish_name [get_full_name $finish]
    lappend rows [list [get_property $end slack] \
      [expr {$launch_clock eq "" ? "-" : [get_name $launch_clock]}] \
      [expr {$capture_clock eq "" ? "-" : [get_name $capture_clock]}] \
      "[level $start_name]>[level $finish_name]" $start_name $finish_name]
  }
  if {![llength $rows]} {
    stop "missing report section: no $check paths"
  }
  lappend path_lines "Worst $check paths, $mode mode, $corner" ""
  lappend path_lines [format "%9s  %-5s %-5s %-16s %s" "slack ps" from to levels "startpoint -> endpoint"]
  foreach row [lrange [lsort -real -index 0 $rows] 0 11] {
    lassign $row value launch capture levels start_name finish_name
    lappend path_lines [format "%9.1f  %-5s %-5s %-16s %s -> %s" $value $launch $capture $levels $start_name $finish_name]
  }
  lappend path_lines ""
}
note "listed the worst setup and hold paths"

# Find the worst flat path through each group of bank pins
set port_rows {}
foreach {group direction patterns} $port_groups {
  foreach bank $banks {
    set pins {}
    foreach pattern $patterns {
      foreach pin [get_pins -quiet $bank/$pattern] {
        if {[get_property $pin direction] eq $direction} {
          lappend pins $pin
        }
      }
    }
    set row [list $group $bank $direction]
    foreach {side check} {max setup min hold} {
      set flat ""
      if {[llength $pins]} {
        set path [lindex [find_timing_paths -through $pins -path_delay $side -group_path_count 1] 0]
        if {$path ne ""} {
          set flat [get_property $path slack]
        }
      }
      set view ""
      if {[dict exists $view_slack $bank $group $side]} {
        set view [dict get $view_slack $bank $group $side]
      }
      foreach {source value} [list "flat timing" $flat "the view" $view] {
        if {![string is double -strict $value]} {
          miss "missing report section: no $check path through the $group pins of $bank in $source"
        }
      }
      lappend row $flat $view
    }
    lappend port_rows $row
  }
}
note "found the worst path through [llength $port_rows] bank port groups, flat and through the view"

# Measure clock arrival at both levels
# Insertion delay is the early and late arrival of the rising edge at each clock pin, with the mode's
# derates. The spread is between the latest and the earliest late arrival.
set arrival_rows {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set groups {}
  foreach pin [all_registers -clock $name -clock_pins] {
    if {![get_property [get_cells -of_objects $pin] is_memory]} {
      dict lappend groups [list [level [get_full_name $pin]] registers] $pin
    }
  }
  foreach pin $memory_pins {
    foreach pin_clock [get_property $pin clocks] {
      if {[get_name $pin_clock] eq $name} {
        dict lappend groups [list [level [get_full_name $pin]] macros] $pin
      }
    }
  }
  foreach kind {registers macros} {
    set everywhere {}
    foreach where [concat top $banks all] {
      if {$where eq "all"} {
        set pins $everywhere
      } elseif {[dict exists $groups [list $where $kind]]} {
        set pins [dict get $groups [list $where $kind]]
        lappend everywhere {*}$pins
      } else {
        continue
      }
      if {![llength $pins]} continue
      set early {}
      set late {}
      foreach pin $pins {
        lappend early [get_property $pin arrival_min_rise]
        lappend late [get_property $pin arrival_max_rise]
      }
      set early [lsort -real $early]
      set late [lsort -real $late]
      lappend arrival_rows [list $name $where $kind [llength $pins] [lindex $early 0] [lindex $late end] \
        [expr {[lindex $late end] - [lindex $late 0]}]]
    }
  }
}
foreach where [concat top $banks] {
  foreach kind {registers macros} {
    if {![llength [lsearch -all -index 1 [lsearch -all -inline -index 2 $arrival_rows $kind] $where]]} {
      miss "missing report section: no $kind of $where in the clock arrival table"
    }
  }
}
note "measured clock arrival at [llength $arrival_rows] groups of clock pins"

# Hold the clock to its limits
# Insertion delay is judged at SS alone. Skew is the spread of late arrival over a level's registers, and
# across levels the larger of the top's latest against a bank's earliest register and the reverse.
set limit_rows {}
proc limit_check {what value limit} {
  lappend ::limit_rows [list $what $value $limit]
  if {$value > $limit} {
    miss "clock limit: $what [ps $value] ps over the [ps $limit] ps limit"
  }
}
foreach row [lsearch -all -inline -index 2 $arrival_rows registers] {
  lassign $row name where kind count early late spread
  dict set late_range $name $where [list [expr {$late - $spread}] $late]
}
dict for {name levels} $late_range {
  if {$corner eq "SS"} {
    limit_check "insertion delay, $name" [lindex [dict get $levels all] 1] [dict get $clock_limits insertion]
  }
  lassign [dict get $levels top] top_earliest top_latest
  limit_check "skew within top, $name" [expr {$top_latest - $top_earliest}] [dict get $clock_limits top_skew]
  foreach bank $banks {
    if {![dict exists $levels $bank]} continue
    lassign [dict get $levels $bank] bank_earliest bank_latest
    limit_check "skew within $bank, $name" [expr {$bank_latest - $bank_earliest}] [dict get $clock_limits bank_skew]
    limit_check "skew top to $bank, $name" [expr {max($top_latest - $bank_earliest, $bank_latest - $top_earliest)}] \
      [dict get $clock_limits cross_skew]
  }
}
if {![llength [lsearch -all -glob -index 0 $limit_rows "skew within u_bank*"]]} {
  miss "missing report section: no bank registers for the clock limits"
}
note "checked [llength $limit_rows] clock limits"

# Measure skew
set skew_lines {}
foreach check {setup hold} {
  set text [capture {report_clock_skew -$check -digits 1}]
  set found 0
  set name ""
  foreach line [split $text \n] {
    if {[regexp {^Clock (\S+)$} $line -> name]} continue
    if {[regexp "^\\s*(-?\[0-9.\]+) $check skew" $line -> value]} {
      lappend skew_lines [format "%-5s %-5s %9.1f" $name $check $value]
      incr found
    }
  }
  if {!$found} {
    stop "missing report section: report_clock_skew -$check gave no skew"
  }
}

# Name the port budgets' reference pins
# In plain sta the helper that the constraints source finds the mean over the registers and memories of both
# levels. Sign-off sees the banks and memories as macros and finds it over the top's registers alone, so the
# offset between the two is shown.
set reference_lines {}
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] name label
  set pin $::clock_arrival::chosen($key)
  set chosen [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
  set sum 0.0
  set count 0
  foreach register [all_registers -clock $name -clock_pins] {
    if {[level [get_full_name $register]] ne "top" || [get_property [get_cells -of_objects $register] is_memory]} continue
    set sum [expr {$sum + ([get_property $register arrival_min_rise] + [get_property $register arrival_max_rise]) / 2}]
    incr count
  }
  set top_mean [expr {$count ? $sum / $count : "none"}]
  lappend reference_lines [format "%-5s %-8s %9.1f %9s %8s  %s" $name [level $label] $chosen [ps $top_mean] \
    [expr {$count ? [ps [expr {$chosen - $top_mean}]] : "-"}] $label]
}
if {![llength $reference_lines]} {
  miss "missing report section: the constraints chose no reference pin for the port budgets"
}

# Write the summary
set lines {}
lappend lines "Flat timing of btb_top with u_bank0 to u_bank3, $mode mode, $corner"
if {$top_unread} {
  lappend lines "" "DEVELOPMENT run. The top's parasitics were not read, so these figures are for development only."
}
lappend lines "" "Inputs"
foreach {what path} [list "top netlist" $top_netlist "bank netlist" $bank_netlist "top SPEF" \
    [expr {$top_spef eq "" ? "none" : $top_spef}] "bank SPEF" $bank_spef constraints $top_sdc "bank view" $bank_view \
    "clock limits" $limits_file] {
  lappend lines [format "  %-13s %s" $what $path]
}
lappend lines "" "Parasitics (unannotated drivers)"
lappend lines [format "  %-8s %9s %9s %9s %9s" level warnings loaded open partial]
dict for {where counts} $annotation_counts {
  lappend lines [format "  %-8s %9s %9d %9d %9d" $where \
    [expr {[dict exists $spef_warnings $where] ? [dict get $spef_warnings $where] : "not read"}] \
    [dict get $counts loaded] [dict get $counts open] [dict get $counts partial]]
}
lappend lines "" "Slack (ps)"
lappend lines [format "  %-6s %10s %14s %10s" check worst TNS violating]
dict for {check values} $slack {
  lassign $values worst total violating
  lappend lines [format "  %-6s %10.1f %14.1f %10d" $check $worst $total $violating]
}
lappend lines "" "Slack by level of the endpoint (ps)"
lappend lines [format "  %-8s %10s %14s %10s %10s %14s %10s" level "setup" TNS violating "hold" TNS violating]
dict for {where sides} $level_slack {
  set line [format "  %-8s" $where]
  foreach side {max min} {
    lassign [dict get $sides $side] worst total violating
    append line [format " %10s %14.1f %10d" [ps $worst] $total $violating]
  }
  lappend lines $line
}
lappend lines "" "Worst slack through each group of bank pins, flat and through the bank's view (ps)"
lappend lines [format "  %-10s %-8s %-6s %9s %9s %9s %9s %9s %9s" group bank pins "setup" "view" "view-flat" \
  "hold" "view" "view-flat"]
foreach row $port_rows {
  lassign $row group bank direction flat_setup view_setup flat_hold view_hold
  set line [format "  %-10s %-8s %-6s" $group $bank $direction]
  foreach {flat view} [list $flat_setup $view_setup $flat_hold $view_hold] {
    set both [expr {[string is double -strict $flat] && [string is double -strict $view]}]
    append line [format " %9s %9s %9s" [expr {$flat eq "" ? "-" : [ps $flat]}] [expr {$view eq "" ? "-" : [ps $view]}] \
      [expr {$both ? [ps [expr {$view - $flat}]] : "-"}]]
  }
  lappend lines $line
}
lappend lines "" "Clock arrival at clock pins (ps)"
lappend lines [format "  %-5s %-8s %-9s %6s %10s %10s %8s" clock level kind pins "early min" "late max" spread]
foreach row $arrival_rows {
  lassign $row name where kind count early late spread
  lappend lines [format "  %-5s %-8s %-9s %6d %10.1f %10.1f %8.1f" $name $where $kind $count $early $late $spread]
}
lappend lines "" "Clock limits (ps)"
lappend lines [format "  %-34s %9s %9s" measure value limit]
foreach row $limit_rows {
  lassign $row what value limit
  lappend lines [format "  %-34s %9.1f %9.1f  %s" $what $value $limit [expr {$value > $limit ? "over" : "within"}]]
}
lappend lines "" "Clock skew from report_clock_skew (ps)"
foreach line $skew_lines {
  lappend lines "  $line"
}
lappend lines "" "Port budget reference pins, mean of early and late arrival (ps)"
lappend lines [format "  %-5s %-8s %9s %9s %8s  %s" clock level chosen "top mean" offset pin]
foreach line $reference_lines {
  lappend lines "  $line"
}

# Give the verdict
if {[llength $misses]} {
  set verdict "FAIL $mode $corner: [join $misses {; }]"
} else {
  lassign [dict get $slack setup] setup_worst
  lassign [dict get $slack hold] hold_worst
  set verdict "PASS $mode $corner: setup [ps $setup_worst] ps, hold [ps $hold_worst] ps"
}
if {$top_unread} {
  append verdict " (development run without the top's parasitics)"
}
lappend lines "" "Verdict: $verdict"

foreach {file content} [list $summary_file $lines $paths_file $path_lines $verdict_file [list $verdict]] {
  set channel [open $file w]
  puts $channel [join $content \n]
  close $channel
}
note "wrote $summary_file and $paths_file"
note $verdict
exit [expr {[llength $misses] ? 1 : 0}]
