# The tree builder would put the slices' and the cache macros' clock pins on a macro tree of their
# own. They are taken off the clock here and joined to the trunk and the register tree after the
# tree is built (post_cts.tcl), so the tree below contains only the top's registers and gates.
set block [ord::get_db_block]
set ::held_clock_pins {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ne "tlr_slice" && ![string match fakeram* $master]} continue
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if {$net eq "NULL"} continue
  lappend ::held_clock_pins [list [$inst getName] clk [$net getName]]
  $iterm disconnect
}
puts "clock pins held off the tree: [llength $::held_clock_pins]"
