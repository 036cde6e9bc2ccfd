# SRAM clock pins off the tree

# Take the SRAMs' clock pins off the net before the tree is built, so that
# the builder does not give them a macro tree of their own. The clock tree
# hook hangs them on the register tree afterwards.
set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm clk]
  if {$iterm == "NULL" || [$iterm getNet] == "NULL"} {
    continue
  }
  lappend ::sram_clock_pins [list $inst [[$iterm getNet] getName]]
  $iterm disconnect
}
utl::info FLW 921 "Took [llength $::sram_clock_pins] SRAM clock pins off the clock net."
