# Clock tree set-up

# Estimate clock wires on M5
# The platform estimates clock wires at 51 ohm/um, while M5, where the
# router takes the trunks, has 19. The builder otherwise sizes for wires
# that are far slower than the routed ones.
set_wire_rc -clock -layer M5

# Take the macros' clock pins off the net
# The builder would give the SRAMs and partitions a macro tree of their own,
# balanced to neither the registers nor the partitions' inner latency. The
# clock tree hook drives each from a point of the register tree that gives
# it the lead it needs.
set block [ord::get_db_block]
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk clk_core clk_apb} || [$iterm getNet] == "NULL"} {
      continue
    }
    lappend ::macro_clock_pins [list $inst [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
utl::info FLW 921 "Took [llength $::macro_clock_pins] macro clock pins off their clock nets."
