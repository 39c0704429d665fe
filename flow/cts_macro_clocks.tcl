# SRAM CLOCK PINS OFF THE TREE
# The tree builder puts the SRAMs on a macro tree of their own, clocked well
# before the registers. Their clock pins are taken off the clock net here and
# hung on the register tree by cts_repair.tcl once it is built.
set block [ord::get_db_block]
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
  if { ![$inst isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getName] == "clk" } {
      set net [$iterm getNet]
      if { $net == "NULL" } {
        continue
      }
      lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
      $iterm disconnect
    }
  }
}
puts "Took [llength $::macro_clock_pins] macro clock pins off the clock net"
