# Clock tree follow-up

set block [ord::get_db_block]

# Hang each SRAM clock pin on the nearest leaf of the register tree
# A leaf net is one that a clock buffer drives and that reaches flops.
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] != "CLOCK"} {
    continue
  }
  set driver ""
  set flops 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[[$iterm getMTerm] getName] == "CLK"} {
      incr flops
    }
  }
  if {$driver != "" && $flops > 0 && [string match BUF* [[$driver getMaster] getName]]} {
    lappend leaves [list $net {*}[$driver getLocation]]
  }
}
foreach entry $::sram_clock_pins {
  lassign $entry inst root
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best == "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best == ""} {
    set best [$block findNet $root]
  }
  [$inst findITerm clk] connect $best
}
utl::info FLW 922 "Hung [llength $::sram_clock_pins] SRAM clock pins on register tree leaves."

# Time port budgets against the built tree
set ::clock_tree_built 1
read_sdc $::env(DSE_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup and hold, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose
