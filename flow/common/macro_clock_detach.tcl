# Memory clock pins off the tree

# Take each memory's clock pin off its net
# The tree builder would put the memories on a macro tree of their own. The hook after the tree hangs
# them on the register tree.
set ::detached_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set clock_pin [$inst findITerm clk]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
  lappend ::detached_clock_pins [list [$inst getName] [[$clock_pin getNet] getName]]
  $clock_pin disconnect
}
puts "clock: detached [llength $::detached_clock_pins] memory clock pins"
