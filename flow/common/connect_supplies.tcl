# Supply connections

# Join the cells added since the grid
global_connect

# Stop on any open supply pin
set open_pins 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_pins
    }
  }
}
if {$open_pins} {
  utl::error FLW 9030 "supplies: $open_pins supply pins are open"
}
puts "supplies: every supply pin is connected"
