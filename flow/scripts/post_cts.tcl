# Clock tree follow-up

set block [ord::get_db_block]

# Macro clock pins left open by the tree set-up
# A database saved between the tree and this hook has lost the list, which
# is then rebuilt from the open pins.
if {![info exists ::macro_clock_pins]} {
  set ::macro_clock_pins {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set name [[$iterm getMTerm] getName]
      if {$name in {clk clk_core clk_apb} && [$iterm getNet] == "NULL"} {
        lappend ::macro_clock_pins [list $inst $name [expr {$name == "clk" ? "clk_core" : $name}]]
      }
    }
  }
}

# Time the built tree
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Clock arrival of a rising edge at a pin, at the slow corner
proc ::clock_arrival_ps {pin {clock clk_core}} {
  sta::worst_slack_cmd max
  set arrival ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    set tag [$path tag]
    if {[lindex $tag 1] == "slow" && [lindex $tag 3] == $clock} {
      set arrival [expr {[$path arrival] * 1e12}]
    }
  }
  $paths finish
  return $arrival
}

# Register clock pins with their arrivals, macros aside
proc ::register_arrivals {} {
  set found {}
  foreach pin [all_registers -clock_pins] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      continue
    }
    set arrival [::clock_arrival_ps $pin]
    if {$arrival != ""} {
      lappend found [list [sta::sta_to_db_inst [$pin instance]] $arrival]
    }
  }
  return $found
}

proc ::mean_of {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Instance that drives the net on an instance's input pin
proc ::clock_driver {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm == "NULL" || [$iterm getNet] == "NULL"} {
    return ""
  }
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return ""
}

# Bring the ungated branch back to the mean
# The builder's latency balancing strings delay buffers ahead of the branch
# of ungated registers (clkbuf_regs_*) to match the clock gates' branches,
# and overshoots. In the lane that branch, which holds the port registers,
# came out 40 ps late at the fast corner, past the port skew limit. Remove
# as many of those delay buffers as the gap calls for.
foreach root [$block getInsts] {
  if {![string match clkbuf_regs_* [$root getName]]} {
    continue
  }
  set chain {}
  set inst [::clock_driver $root A]
  while {$inst != "" && [string match delaybuf_* [$inst getName]]} {
    lappend chain $inst
    set inst [::clock_driver $inst A]
  }
  if {![llength $chain]} {
    continue
  }

  # Registers below the branch
  set below {}
  set all {}
  foreach entry [::register_arrivals] {
    lassign $entry inst arrival
    lappend all $arrival
    set pin CLK
    while {[$inst findITerm $pin] != "NULL"} {
      set inst [::clock_driver $inst $pin]
      if {$inst == "" || $inst == $root} {
        break
      }
      set pin [expr {[$inst findITerm A] != "NULL" ? "A" : "CLK"}]
    }
    if {$inst == $root} {
      lappend below $arrival
    }
  }
  if {![llength $below]} {
    continue
  }
  set gap [expr {[::mean_of $below] - [::mean_of $all]}]
  set first [lindex $chain end]
  set step [expr {([::clock_arrival_ps [get_pins [[lindex $chain 0] getName]/Y]] \
    - [::clock_arrival_ps [get_pins [$first getName]/A]]) / [llength $chain]}]
  set share [expr {[llength $below] / double([llength $all])}]
  set count [expr {min([llength $chain], max(0, int(round($gap / ($step * (1.0 - $share))))))}]
  utl::info FLW 924 "Branch [$root getName]: [llength $below] registers [format %.1f $gap] ps behind the mean, [llength $chain] delay buffers of [format %.1f $step] ps, removing $count."
  if {$count > 0} {
    set names {}
    foreach inst [lrange $chain 0 [expr {$count - 1}]] {
      lappend names [$inst getName]
    }
    remove_buffers {*}$names
    estimate_parasitics -placement
  }
}

# Mean arrival at the registers
set arrivals {}
foreach entry [::register_arrivals] {
  lappend arrivals [lindex $entry 1]
}
set register_mean [::mean_of $arrivals]
utl::info FLW 925 "Register clock arrival at the slow corner: [format %.1f [tcl::mathfunc::min {*}$arrivals]] to [format %.1f [tcl::mathfunc::max {*}$arrivals]] ps, mean [format %.1f $register_mean] ps."

# Clock port at the root of a tree buffer
proc ::clock_root {inst} {
  while {$inst != ""} {
    set pin [expr {[$inst findITerm A] != "NULL" ? "A" : "CLK"}]
    set iterm [$inst findITerm $pin]
    if {$iterm == "NULL" || [$iterm getNet] == "NULL"} {
      return ""
    }
    foreach bterm [[$iterm getNet] getBTerms] {
      return [$bterm getName]
    }
    set inst [::clock_driver $inst $pin]
  }
  return ""
}

# Tap points of the core register tree
# Each clock_core net that a tree buffer drives is a candidate, with its
# driver's arrival and location.
set taps {}
foreach net [$block getNets] {
  if {[$net getSigType] != "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]] || [::clock_root $inst] != "clk_core"} {
      continue
    }
    set arrival [::clock_arrival_ps [get_pins [$inst getName]/Y]]
    if {$arrival != ""} {
      lassign [$inst getLocation] x y
      lappend taps [list $net $arrival $x $y]
    }
  }
}

# Lead of each macro over the register mean
# The SRAMs need 50 ps of hold on every input at every corner. Clocking
# them ahead of the registers that feed them covers that hold with the
# tree, where the flow would otherwise string about five delay buffers on
# each input. Their write paths start from registers next to the banks and
# have hundreds of picoseconds of setup to spare, and the read paths gain
# the lead. A partition leads by its own registers' mean latency, which
# its view step records, so that its registers line up with the top's.
proc ::macro_lead {master} {
  if {[string match fakeram* $master]} {
    return $::env(DSE_SRAM_CLOCK_LEAD)
  }
  foreach lef $::env(ADDITIONAL_LEFS) {
    if {[file tail $lef] == "$master.lef"} {
      set channel [open [file dirname $lef]/${master}_slow.latency]
      set lead [string trim [read $channel]]
      close $channel
      return $lead
    }
  }
  error "no recorded latency for $master"
}

# Tap whose arrival plus buffer and wire best meets the target
# The estimate takes the buffer and its short wire as a fixed delay, plus
# about 0.25 ps a micron for a long wire at the slow corner.
proc ::pick_tap {taps pin_x pin_y offset target dbu} {
  set best ""
  set best_cost 0
  foreach tap $taps {
    lassign $tap net arrival x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    set cost [expr {abs($arrival + $offset + 0.25 * $distance - $target)}]
    if {$best == "" || $cost < $best_cost} {
      set best $net
      set best_cost $cost
    }
  }
  return $best
}

# Place a buffer at each macro clock pin and join it to its tap
set buffer_master [[ord::get_db] findMaster $::env(DSE_MACRO_CLOCK_BUFFER)]
set dbu [$block getDbUnitsPerMicron]
set hung 0
set macro_buffers {}
foreach entry $::macro_clock_pins {
  lassign $entry inst pin root
  set iterm [$inst findITerm $pin]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set target [expr {$register_mean - [::macro_lead [[$inst getMaster] getName]]}]
  set tap ""
  if {$pin != "clk_apb"} {
    set tap [::pick_tap $taps $pin_x $pin_y 35.0 $target $dbu]
  }
  if {$tap == ""} {
    set tap [$block findNet $root]
  }
  set buffer [odb::dbInst_create $block $buffer_master "macro_clkbuf_$hung"]
  $buffer setLocation [expr {$pin_x - 4 * $dbu}] $pin_y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "macro_clk_$hung"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $tap
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  lappend macro_buffers [list $inst $pin $buffer $pin_x $pin_y $target]
  incr hung
}
global_connect
detailed_placement
estimate_parasitics -placement

# Pick again with each macro's own measured buffer and wire delay
foreach entry $macro_buffers {
  lassign $entry inst pin buffer pin_x pin_y target
  if {$pin == "clk_apb"} {
    continue
  }
  set tap_arrival [::clock_arrival_ps [get_pins [[::clock_driver $buffer A] getName]/Y]]
  set offset [expr {[::clock_arrival_ps [get_pins [$inst getName]/$pin]] - $tap_arrival}]
  set better [::pick_tap $taps $pin_x $pin_y $offset $target $dbu]
  if {$better != "" && $better != [[$buffer findITerm A] getNet]} {
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $better
  }
}
estimate_parasitics -placement

# Report each macro's arrival against its target
foreach entry $macro_buffers {
  lassign $entry inst pin buffer pin_x pin_y target
  if {$pin == "clk_apb"} {
    continue
  }
  set arrival [::clock_arrival_ps [get_pins [$inst getName]/$pin]]
  utl::info FLW 922 "[$inst getName]/$pin clocked at [format %.1f $arrival] ps for a target of [format %.1f $target] ps."
}

# Time port budgets against the built tree
set ::clock_tree_built 1
read_sdc $::env(DSE_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup and hold, then legalize
# The platform bars every *xp* cell, the HB delay cells among them. Hold
# repair takes them here, since one HB cell does the work of several
# buffers and most of the misses are short scan links.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
report_worst_slack -max
report_worst_slack -min
