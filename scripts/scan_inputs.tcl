# Scan inputs in functional mode

fconfigure stdout -buffering line
set failures 0

proc note {message} {
  puts "scan inputs: $message"
}

proc failure {message} {
  note "FAIL $message"
  incr ::failures
}

proc stop {message} {
  note "FAIL $message"
  exit 1
}

proc count {number noun} {
  return "$number $noun[expr {$number == 1 ? {} : {s}}]"
}

# Read the settings
foreach name {SCAN_INPUTS_DESIGN SCAN_INPUTS_NETLISTS SCAN_INPUTS_LIBERTY SCAN_INPUTS_PORTS SCAN_INPUTS_ENABLE
              SCAN_INPUTS_CONSTRAINTS} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    stop "missing input: $name is not set"
  }
}
set design $::env(SCAN_INPUTS_DESIGN)
set netlists $::env(SCAN_INPUTS_NETLISTS)
set libraries $::env(SCAN_INPUTS_LIBERTY)
set ports $::env(SCAN_INPUTS_PORTS)
set enable $::env(SCAN_INPUTS_ENABLE)
set constraints $::env(SCAN_INPUTS_CONSTRAINTS)

foreach path [concat $libraries $netlists [list $constraints]] {
  if {![file isfile $path] || ![file readable $path] || [file size $path] == 0} {
    stop "missing input: $path"
  }
}

# Check that the mode holds the scan enable low
# The proof below assumes scan_en at 0, which only the functional constraints make true.
set channel [open $constraints]
set text [read $channel]
close $channel
set held 0
foreach line [split $text \n] {
  set line [string trim [regsub {#.*$} $line {}]]
  if {[regexp {^set_case_analysis\s+(\S+)\s+\[get_ports\s+\{?([^\]\}]+)\}?\s*\]$} $line -> value target]
      && [string trim $target] eq $enable} {
    if {$value eq "0" || $value eq "zero"} {
      set held 1
    } else {
      stop "$constraints sets $enable to $value"
    }
  }
}
if {!$held} {
  stop "$constraints does not hold $enable at 0 (no set_case_analysis 0 \[get_ports $enable\])"
}
note "$constraints holds $enable at 0"

# Parse a Liberty function into a Tcl expression over the array value
# Only NOT (! and '), AND (*, & and a blank), OR (+ and |), parentheses and the constants are read.
# Anything else, such as XOR, stops the proof.
proc parse_function {function} {
  set ::function_tokens [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|()]|\S} $function]
  set ::function_position 0
  set ::function_variables {}
  set expression [parse_or]
  if {$::function_position != [llength $::function_tokens]} {
    error "unexpected '[lindex $::function_tokens $::function_position]' in \"$function\""
  }
  return [list $expression [lsort -unique $::function_variables]]
}

proc parse_or {} {
  set terms [list [parse_and]]
  while {[lindex $::function_tokens $::function_position] in {+ |}} {
    incr ::function_position
    lappend terms [parse_and]
  }
  return "([join $terms { || }])"
}

proc parse_and {} {
  set factors [list [parse_not]]
  while {1} {
    set token [lindex $::function_tokens $::function_position]
    if {$token in {* &}} {
      incr ::function_position
    } elseif {$token in {{} + | )}} {
      break
    }
    lappend factors [parse_not]
  }
  return "([join $factors { && }])"
}

proc parse_not {} {
  if {[lindex $::function_tokens $::function_position] eq "!"} {
    incr ::function_position
    return "(![parse_not])"
  }
  set operand [parse_primary]
  while {[lindex $::function_tokens $::function_position] eq "'"} {
    incr ::function_position
    set operand "(!$operand)"
  }
  return $operand
}

proc parse_primary {} {
  set token [lindex $::function_tokens $::function_position]
  incr ::function_position
  if {$token eq "("} {
    set inner [parse_or]
    if {[lindex $::function_tokens $::function_position] ne ")"} {
      error "missing ')'"
    }
    incr ::function_position
    return $inner
  }
  if {$token in {0 1}} {
    return $token
  }
  if {[regexp {^[A-Za-z_]} $token]} {
    lappend ::function_variables $token
    return "\$value($token)"
  }
  error "unexpected '$token'"
}

# Evaluate a parsed function under every assignment of its free variables
# Returns the values in the order of the assignments, with the fixed variables held.
proc truth_table {expression variables fixed} {
  set free {}
  foreach variable $variables {
    if {![dict exists $fixed $variable]} {
      lappend free $variable
    }
  }
  set values {}
  for {set index 0} {$index < (1 << [llength $free])} {incr index} {
    array unset value
    dict for {variable bit} $fixed {
      set value($variable) $bit
    }
    set bit 0
    foreach variable $free {
      set value($variable) [expr {($index >> $bit) & 1}]
      incr bit
    }
    lappend values [expr $expression]
  }
  return $values
}

# Prove each scan flop's function from its Liberty text
# With SE at 0 the next state must not depend on SI, no output function may name SI, and the flop may
# have no clear or preset that names SI. With SE at 1 SI must steer the state, or the cell is not the
# scan flop that the netlist check takes it for.
set parsed_cells {}
set proven {}
set mux_cells 0
foreach library $libraries {
  if {[file extension $library] eq ".gz"} {
    set text [exec gzip -dc $library]
  } else {
    set channel [open $library]
    set text [read $channel]
    close $channel
  }
  set starts [regexp -all -inline -indices {\mcell\s*\(\s*"?[A-Za-z0-9_]+"?\s*\)\s*\{} $text]
  lappend starts [list [string length $text] [string length $text]]
  for {set index 0} {$index < [llength $starts] - 1} {incr index} {
    set first [lindex $starts $index 0]
    regexp {\(\s*"?([A-Za-z0-9_]+)} [string range $text $first [lindex $starts $index 1]] -> cell
    if {![string match SDFH* $cell]} continue
    set body [string range $text $first [expr {[lindex $starts [expr {$index + 1}] 0] - 1}]]
    set where "$cell ([file tail $library])"
    dict set parsed_cells $cell $library

    # Read the state and the pins
    set groups [regexp -all -inline {\mff\s*\(\s*"?(\w+)"?\s*,\s*"?\w+"?\s*\)\s*\{([^{}]*)\}} $body]
    if {[llength $groups] != 3 || [regexp {\m(latch|statetable)\s*\(} $body]} {
      stop "$where: expected exactly one ff group and no latch or state table"
    }
    lassign $groups -> state group
    if {![regexp {\mnext_state\s*:\s*"([^"]*)"} $group -> next_state]} {
      stop "$where: the ff group has no next_state"
    }
    set directions {}
    set functions {}
    set pin_starts [regexp -all -inline -indices {\mpin\s*\(\s*"?\w+"?\s*\)\s*\{} $body]
    lappend pin_starts [list [string length $body] [string length $body]]
    for {set pin_index 0} {$pin_index < [llength $pin_starts] - 1} {incr pin_index} {
      set pin_first [lindex $pin_starts $pin_index 0]
      set pin_text [string range $body $pin_first [expr {[lindex $pin_starts [expr {$pin_index + 1}] 0] - 1}]]
      regexp {\(\s*"?(\w+)} $pin_text -> pin
      if {![regexp {\mdirection\s*:\s*"?(\w+)"?\s*;} $pin_text -> direction]} {
        stop "$where: pin $pin has no direction"
      }
      dict set directions $pin $direction
      if {[regexp {\mfunction\s*:\s*"([^"]*)"} $pin_text -> function]} {
        dict set functions $pin $function
      }
    }
    foreach pin {SI SE} {
      if {![dict exists $directions $pin] || [dict get $directions $pin] ne "input"} {
        stop "$where: no input pin $pin"
      }
    }
    if {![llength [dict keys $functions]]} {
      stop "$where: no output has a function"
    }

    # Hold SE at 0 and toggle SI
    if {[catch {parse_function $next_state} parsed]} {
      stop "$where: unparsed next_state \"$next_state\": $parsed"
    }
    lassign $parsed expression variables
    if {[truth_table $expression $variables {SE 0 SI 0}] ne [truth_table $expression $variables {SE 0 SI 1}]} {
      failure "$where: the next state \"$next_state\" depends on SI with SE at 0"
      continue
    }
    if {[truth_table $expression $variables {SE 1 SI 0}] eq [truth_table $expression $variables {SE 1 SI 1}]} {
      failure "$where: the next state \"$next_state\" does not depend on SI with SE at 1"
      continue
    }
    set leaks 0
    foreach attribute {clear preset} {
      if {[regexp "\\m$attribute\\s*:\\s*\"(\[^\"\]*)\"" $group -> condition] && [regexp {\mSI\M} $condition]} {
        failure "$where: the $attribute condition \"$condition\" names SI"
        incr leaks
      }
    }
    dict for {pin function} $functions {
      if {[catch {parse_function $function} parsed]} {
        stop "$where: unparsed function of $pin \"$function\": $parsed"
      }
      if {"SI" in [lindex $parsed 1]} {
        failure "$where: the function of $pin, \"$function\", names SI"
        incr leaks
      }
    }
    if {$leaks} continue

    # Compare with the multiplexer, for the record
    set mux [expr {[lsort [lsearch -all -inline -not -exact $variables SE]] eq {D SI}}]
    if {$mux} {
      set table [truth_table $expression $variables {}]
      set select [truth_table {($value(SE) && $value(SI)) || (!$value(SE) && $value(D))} $variables {}]
      set complement [lmap bit $select { expr {!$bit} }]
      if {$table eq $select} {
        set form "$state = (SE & SI) | (!SE & D) from \"$next_state\""
      } elseif {$table eq $complement} {
        set form "$state = !((SE & SI) | (!SE & D)) from \"$next_state\""
      } else {
        set mux 0
      }
    }
    if {!$mux} {
      set form "$state = $next_state"
    } else {
      incr mux_cells
    }
    set outputs [join [lmap {pin function} $functions { string cat "$pin = $function" }] {, }]
    if {![dict exists $proven $cell]} {
      note "proven $cell: $form, $outputs, independent of SI with SE at 0"
    }
    dict set proven $cell $library
  }
}
if {![dict size $parsed_cells]} {
  stop "no SDFH cell in the Liberty files, so no scan flop is proven"
}
note "[dict size $proven] of [dict size $parsed_cells] scan flop cells proven from their Liberty text, $mux_cells of them a multiplexer on D and SI"

# Read the libraries
# The kit's SIMPLE libraries give timing groups on output pins, which OpenSTA skips with warning 1212.
suppress_msg 1212
foreach library $libraries {
  if {[catch {read_liberty $library} error]} {
    stop "cannot read $library: $error"
  }
}
set known [lsort -unique [lmap cell [get_lib_cells -quiet */SDFH*] { get_name $cell }]]
if {$known ne [lsort [dict keys $parsed_cells]]} {
  stop "OpenSTA reads [llength $known] SDFH cells but [dict size $parsed_cells] were parsed from the text"
}
note "read [llength $libraries] Liberty files"

# Link the design
# A module that no netlist defines would be a black box, and a path into it would go unseen.
foreach netlist $netlists {
  sta::redirect_string_begin
  set failed [catch {read_verilog $netlist} error]
  set messages [sta::redirect_string_end]
  if {$failed || [regexp -line {^Error.*$} $messages line]} {
    stop "cannot parse $netlist: [expr {$failed ? $error : $line}]"
  }
}
sta::redirect_string_begin
set failed [catch {link_design $design} error]
set messages [sta::redirect_string_end]
if {$failed} {
  stop "cannot link $design: $error"
}
set unfound [regexp -all -inline -line {^Warning.* not found.*$} $messages]
if {[llength $unfound]} {
  stop "unlinked design: [llength $unfound] modules or cells not found, first: [lindex $unfound 0]"
}
set hierarchical {}
foreach cell [get_cells -quiet *] {
  if {[get_property $cell is_hierarchical]} {
    lappend hierarchical "[get_full_name $cell] ([get_property $cell ref_name])"
  }
}
note "linked $design from [llength $netlists] netlists, [sta::network_leaf_instance_count] leaf cells, hierarchy: [expr {[llength $hierarchical] ? [join $hierarchical {, }] : "none"}]"
if {![llength [get_ports -quiet $enable]]} {
  stop "$design has no port $enable"
}

# Follow the fanout of a scan input
# Buffers and inverters, recognized by their Liberty function, pass the trace on, and hierarchical pins are
# crossed. The SI pin of a proven scan flop and a scan output port end it. Every other load is a failure.
proc trace_fanout {port_name} {
  set flops {}
  set buffers 0
  set inverters 0
  set levels {}
  set outputs {}
  set source [sta::get_port_pin [get_ports $port_name]]
  set front [list $source]
  set seen [dict create [get_full_name $source] 1]
  while {[llength $front]} {
    set front [lassign $front driver]
    set iterator [$driver connected_pin_iterator]
    while {[$iterator has_next]} {
      set pin [$iterator next]
      set name [get_full_name $pin]
      if {[dict exists $seen $name]} continue
      dict set seen $name 1
      if {[$pin is_hierarchical]} {
        lappend levels [get_full_name [$pin instance]]
        continue
      }
      if {[$pin is_top_level_port]} {
        if {[sta::pin_direction $pin] in {output bidirect} && [string match scan_out* $name]} {
          lappend outputs $name
        } else {
          failure "$port_name reaches the port $name"
        }
        continue
      }
      if {![$pin is_load]} continue
      set instance [$pin instance]
      set cell [$instance liberty_cell]
      if {$cell eq "NULL"} {
        failure "$port_name reaches $name, whose cell has no Liberty view"
        continue
      }
      set cell_name [$cell name]
      set pin_name [$pin port_name]
      if {[dict exists $::parsed_cells $cell_name] && ![dict exists $::proven $cell_name]} {
        failure "$port_name reaches $name of $cell_name, a scan flop whose Liberty function failed the proof"
        continue
      }
      if {[dict exists $::proven $cell_name]} {
        if {$pin_name eq "SI"} {
          lappend flops $instance
        } else {
          failure "$port_name reaches $name, the $pin_name pin of the scan flop $cell_name"
        }
        continue
      }
      if {[$cell is_buffer] || [$cell is_inverter]} {
        if {[$cell is_buffer]} {
          incr buffers
        } else {
          incr inverters
        }
        set pins [$instance pin_iterator]
        while {[$pins has_next]} {
          set output [$pins next]
          if {[$output is_driver]} {
            dict set seen [get_full_name $output] 1
            lappend front $output
          }
        }
        $pins finish
        continue
      }
      failure "$port_name reaches $name, the $pin_name pin of $cell_name, which is neither a buffer, an inverter nor a scan flop's SI"
    }
    $iterator finish
  }
  return [list $flops $buffers $inverters [lsort -unique $levels] $outputs]
}

# Trace every scan input
set reached {}
set flop_count 0
foreach port_name $ports {
  if {![llength [get_ports -quiet $port_name]]} {
    failure "$design has no port $port_name"
    continue
  }
  lassign [trace_fanout $port_name] flops buffers inverters levels outputs
  set names [lmap flop $flops { get_full_name $flop }]
  set message "$port_name: [count [llength $flops] {scan flop}] through [count $buffers buffer] and [count $inverters inverter]"
  if {[llength $levels]} {
    append message " across [join $levels {, }]"
  }
  if {[llength $outputs]} {
    append message ", and the ports [join $outputs {, }]"
  }
  if {[llength $names] == 1} {
    append message ", [lindex $names 0]"
  } elseif {[llength $names]} {
    append message ", [lindex $names 0] and [expr {[llength $names] - 1}] more"
  }
  note $message
  if {![llength $flops]} {
    failure "$port_name reaches no scan flop"
  }
  foreach flop $flops {
    dict set reached [get_full_name $flop] $flop
  }
  incr flop_count [llength $flops]
}

# Hold scan_en at 0 and read every reached flop's SE
# A value read before the case analysis tells a tie from a pin that scan_en drives. Every SE must read 0
# after it.
set tied 0
set before {}
dict for {name flop} $reached {
  set pin [$flop find_pin SE]
  if {$pin eq "NULL"} {
    failure "$name has no SE pin"
    continue
  }
  dict set before $name [sta::pin_sim_logic_value $pin]
}
set_case_analysis 0 [get_ports $enable]
set held 0
dict for {name value} $before {
  set pin [[dict get $reached $name] find_pin SE]
  set after [sta::pin_sim_logic_value $pin]
  if {$after ne "0"} {
    failure "$name/SE is at $after with $enable at 0"
    continue
  }
  incr held
  if {$value eq "0"} {
    incr tied
  }
}
note "SE at 0 with $enable at 0: $held of [dict size $reached] scan flops ($tied tied to 0 without it)"

# Give the verdict
if {$failures} {
  note "FAIL [count $failures failure]"
  exit 1
}
note "PASS ([llength $ports] ports, $flop_count scan flops, [dict size $proven] scan flop cells proven)"
exit 0
