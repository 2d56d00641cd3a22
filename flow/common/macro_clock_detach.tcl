# Macro clock pins off the tree

# Take each macro's clock pins off their nets
# The tree builder would put the macros on a macro tree of their own. The hook after the tree hangs
# memories on the register tree, and hardened blocks ahead of it by their own insertion delay.
set ::detached_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin_name {clk rclk wclk} {
    set clock_pin [$inst findITerm $pin_name]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    lappend ::detached_clock_pins [list [$inst getName] $pin_name [[$clock_pin getNet] getName]]
    $clock_pin disconnect
  }
}
puts "clock: detached [llength $::detached_clock_pins] macro clock pins"
