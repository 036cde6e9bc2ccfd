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

# Move the builder's clock buffers beside the pins that they join
if {[info exists ::env(DSE_CLOCK_CENTRE_MIN)]} {
  source [file join [file dirname [info script]] clock_centre.tcl]
  detailed_placement
}

# Time the built tree
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Pad the core clock trunk's branches to one target
if {[info exists ::env(DSE_CLOCK_TRUNK_SPACING)]} {
  source [file join [file dirname [info script]] clock_balance.tcl]
}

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
# The estimate takes the buffer and its short wire as a fixed delay, plus a
# delay a micron for the distance, about 0.25 ps on a short wire at the
# slow corner and the measured rate on a repeated one.
proc ::pick_tap {taps pin_x pin_y offset target dbu {rate 0.25}} {
  set best ""
  set best_cost 0
  foreach tap $taps {
    lassign $tap net arrival x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    set cost [expr {abs($arrival + $offset + $rate * $distance - $target)}]
    if {$best == "" || $cost < $best_cost} {
      set best [list $net $x $y $distance]
      set best_cost $cost
    }
  }
  return $best
}

# Repeaters from a tap to a partition's clock pin
# A partition leads the top's registers by its own latency, so its pin
# needs an early tap, and the early taps stand near the root. One buffer
# at the pin left a wire of up to 250 um behind it, whose slew put the
# rebuild partition's pin 73 ps after its target. Repeaters every
# DSE_CLOCK_REPEATER_SPACING um along an L from the tap keep the wire's
# delay linear in its length.
proc ::hang_chain {block tap pin_x pin_y buffer dbu name} {
  lassign $tap net x y distance
  set spacing [expr {$::env(DSE_CLOCK_REPEATER_SPACING) * $dbu}]
  set master [[ord::get_db] findMaster $::env(DSE_CLOCK_REPEATER)]
  set length [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
  set count [expr {int($length / $spacing)}]
  set chain {}
  set source $net
  for {set index 1} {$index <= $count} {incr index} {
    set along [expr {$index * $length / ($count + 1.0)}]
    set run_x [expr {abs($pin_x - $x)}]
    if {$along <= $run_x} {
      set at_x [expr {$x + ($pin_x >= $x ? 1 : -1) * $along}]
      set at_y $y
    } else {
      set at_x $pin_x
      set at_y [expr {$y + ($pin_y >= $y ? 1 : -1) * ($along - $run_x)}]
    }
    set repeater [odb::dbInst_create $block $master "${name}_repeater_$index"]
    $repeater setLocation [expr {int($at_x)}] [expr {int($at_y)}]
    $repeater setPlacementStatus PLACED
    set output [odb::dbNet_create $block "${name}_$index"]
    $output setSigType CLOCK
    [$repeater findITerm A] connect $source
    [$repeater findITerm Y] connect $output
    lappend chain $repeater
    set source $output
  }
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $source
  return $chain
}

# Buffer beside a tap that drives the wires to the SRAMs' clock buffers
# Without it the wires, up to 150 um long, load the tree net after the
# tree was balanced. In the partitions the taps sit on the root and on the
# delay buffers ahead of the ungated branch, and their wires put the gated
# and ungated port registers 12 to 15 ps further apart at SS. The SRAMs on
# one tap share its buffer, so that the tree net gains a single input pin.
set ::tap_buffers [dict create]
proc ::tap_buffer {block tap} {
  lassign $tap net x y
  if {[dict exists $::tap_buffers [$net getName]]} {
    return [dict get $::tap_buffers [$net getName]]
  }
  set name macro_tap_buffer_[dict size $::tap_buffers]
  set repeater [odb::dbInst_create $block [[ord::get_db] findMaster $::env(DSE_MACRO_TAP_BUFFER)] $name]
  $repeater setLocation [expr {int($x)}] [expr {int($y)}]
  $repeater setPlacementStatus PLACED
  set output [odb::dbNet_create $block "${name}_out"]
  $output setSigType CLOCK
  [$repeater findITerm A] connect $net
  [$repeater findITerm Y] connect $output
  dict set ::tap_buffers [$net getName] $repeater
  return $repeater
}

proc ::join_tap_buffer {block tap buffer} {
  set repeater [::tap_buffer $block $tap]
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect [[$repeater findITerm Y] getNet]
  return [list $repeater]
}

proc ::drop_chain {block chain} {
  foreach repeater $chain {
    set output [[$repeater findITerm Y] getNet]
    odb::dbInst_destroy $repeater
    if {$output != "NULL" && [llength [$output getITerms]] == 0} {
      odb::dbNet_destroy $output
    }
  }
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
  set partition [expr {![string match fakeram* [[$inst getMaster] getName]]}]
  set target [expr {$register_mean - [::macro_lead [[$inst getMaster] getName]]}]
  set tap ""
  if {$pin != "clk_apb"} {
    set tap [::pick_tap $taps $pin_x $pin_y 35.0 $target $dbu]
  }
  set buffer [odb::dbInst_create $block $buffer_master "macro_clkbuf_$hung"]
  $buffer setLocation [expr {$pin_x - 4 * $dbu}] $pin_y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "macro_clk_$hung"]
  $net setSigType CLOCK
  if {$tap == ""} {
    [$buffer findITerm A] connect [$block findNet $root]
  } else {
    [$buffer findITerm A] connect [lindex $tap 0]
  }
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  set chain {}
  if {$partition && $tap != ""} {
    set chain [::hang_chain $block $tap $pin_x $pin_y $buffer $dbu "macro_clk_$hung"]
  } elseif {$tap != "" && [info exists ::env(DSE_MACRO_TAP_BUFFER)]} {
    set chain [::join_tap_buffer $block $tap $buffer]
  }
  lappend macro_buffers [list $inst $pin $buffer $pin_x $pin_y $target $tap $chain]
  incr hung
}
global_connect
detailed_placement
estimate_parasitics -placement

# Pick again with each macro's own measured delay from its tap
# A partition's chain is then laid again from the new tap, at the rate
# that its first chain gave.
set index 0
set relaid 0
foreach entry $macro_buffers {
  lassign $entry inst pin buffer pin_x pin_y target tap chain
  if {$pin == "clk_apb" || $tap == ""} {
    incr index
    continue
  }
  set tap_arrival [::clock_arrival_ps [get_pins [[::clock_driver [expr {[llength $chain] ? [lindex $chain 0] : $buffer}] A] getName]/Y]]
  set delay [expr {[::clock_arrival_ps [get_pins [$inst getName]/$pin]] - $tap_arrival}]
  set distance [lindex $tap 3]
  set partition [expr {![string match fakeram* [[$inst getMaster] getName]]}]
  if {$partition && [llength $chain] && $distance > 0} {
    set rate [expr {($delay - 35.0) / $distance}]
    set better [::pick_tap $taps $pin_x $pin_y 35.0 $target $dbu $rate]
  } else {
    set better [::pick_tap $taps $pin_x $pin_y $delay $target $dbu]
  }
  if {$better != "" && [lindex $better 0] != [lindex $tap 0]} {
    if {!$partition && [llength $chain]} {
      ::join_tap_buffer $block $better $buffer
      incr relaid
    } elseif {[llength $chain]} {
      ::drop_chain $block $chain
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect [lindex $better 0]
      set chain [::hang_chain $block $better $pin_x $pin_y $buffer $dbu "macro_clk_${index}_again"]
      incr relaid
    } else {
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect [lindex $better 0]
    }
  }
  incr index
}
dict for {name repeater} $::tap_buffers {
  set output [[$repeater findITerm Y] getNet]
  if {[llength [$output getITerms]] == 1} {
    odb::dbInst_destroy $repeater
    odb::dbNet_destroy $output
  }
}
if {$relaid} {
  detailed_placement
}
estimate_parasitics -placement

# Report each macro's arrival against its target
foreach entry $macro_buffers {
  lassign $entry inst pin buffer pin_x pin_y target
  if {$pin == "clk_apb"} {
    continue
  }
  set arrival [::clock_arrival_ps [get_pins [$inst getName]/$pin]]
  set source [::clock_driver $buffer A]
  set repeaters 0
  while {$source != "" && ([string match macro_clk_*_repeater_* [$source getName]] || \
      [string match macro_tap_buffer_* [$source getName]])} {
    incr repeaters
    set source [::clock_driver $source A]
  }
  set tap [expr {$source == "" ? "the clock port" : [$source getName]}]
  utl::info FLW 922 "[$inst getName]/$pin clocked at [format %.1f $arrival] ps for a target of [format %.1f $target] ps, from $tap through $repeaters repeaters."
}

# Balance the port registers of each clock
if {[info exists ::env(DSE_PORT_SKEW_WINDOW)]} {
  source [file join [file dirname [info script]] port_balance.tcl]
}

# Bring early input registers back to the register mean
# Port budgets count from the mean register arrival. After the tree, the
# leaves that clock the ingest and result registers came 60 to 85 ps before
# it (run 16), which those inputs' budgets lose. A buffer goes ahead of the
# loads of each such leaf, up to three rounds, until its registers are
# within DSE_PORT_LEAF_MARGIN ps of the mean. Leaves that also clock a gate
# or a buffer are left alone.
if {[info exists ::env(DSE_PORT_LEAF_BUFFER)]} {
  # Registers whose D input an input port reaches through logic alone
  set nets {}
  foreach pattern $::env(DSE_PORT_LEAF_INPUTS) {
    foreach port [$block getBTerms] {
      if {[string match $pattern [$port getName]] && [$port getNet] != "NULL"} {
        lappend nets [$port getNet]
      }
    }
  }
  set seen [dict create]
  set leaf_nets {}
  for {set k 0} {$k < [llength $nets]} {incr k} {
    foreach iterm [[lindex $nets $k] getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [dict exists $seen [$inst getName]] || [[$inst getMaster] isBlock]} {
        continue
      }
      set clock [$inst findITerm CLK]
      if {$clock != "NULL"} {
        if {[[$iterm getMTerm] getName] == "D" && [$clock getNet] != "NULL" && \
            [lsearch -exact $leaf_nets [$clock getNet]] < 0} {
          lappend leaf_nets [$clock getNet]
        }
        continue
      }
      dict set seen [$inst getName] 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  set margin $::env(DSE_PORT_LEAF_MARGIN)
  set inserted 0
  for {set round 1} {$round <= 3} {incr round} {
    set early {}
    foreach net $leaf_nets {
      set loads {}
      set arrivals {}
      set only_registers 1
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        if {[[$iterm getMTerm] getName] != "CLK" || [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
          set only_registers 0
          break
        }
        lappend loads $iterm
        lappend arrivals [::clock_arrival_ps [get_pins [[$iterm getInst] getName]/CLK]]
      }
      if {$only_registers && [llength $loads] && [::mean_of $arrivals] < $register_mean - $margin} {
        lappend early [list $net $loads [::mean_of $arrivals]]
      }
    }
    if {![llength $early]} {
      break
    }
    set next {}
    foreach entry $early {
      lassign $entry net loads arrival
      set xs {}
      set ys {}
      set pins {}
      foreach iterm $loads {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
        lappend pins [get_pins [[$iterm getInst] getName]/CLK]
      }
      set dbu [$block getDbUnitsPerMicron]
      insert_buffer -buffer_cell $::env(DSE_PORT_LEAF_BUFFER) -net [get_nets [$net getName]] -load_pins $pins \
        -location [list [expr {[::mean_of $xs] / $dbu}] [expr {[::mean_of $ys] / $dbu}]] \
        -buffer_name port_leaf_buffer_$inserted -net_name port_leaf_$inserted
      set moved [[lindex $loads 0] getNet]
      $moved setSigType CLOCK
      lappend next $moved
      incr inserted
    }
    set leaf_nets $next
    estimate_parasitics -placement
    utl::info FLW 936 "Round $round: delayed [llength $early] leaves of input registers that came before the register mean."
  }
  utl::info FLW 936 "Inserted $inserted buffers ahead of input register leaves."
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
