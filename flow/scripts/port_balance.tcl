# Port register clock balance

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Input pin of a clock buffer or gate
proc ::clock_input {inst} {
  foreach pin {A CLK} {
    set iterm [$inst findITerm $pin]
    if {$iterm != "NULL"} {
      return $iterm
    }
  }
  return "NULL"
}

# Loads of a net, the builder's dummy loads aside
proc ::loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match clkload* [[$iterm getInst] getName]]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Latest arrival at a pin over the given clocks
proc ::port_arrival {pin clocks} {
  set latest ""
  foreach clock $clocks {
    set arrival [::clock_arrival_ps $pin $clock]
    if {$arrival != "" && ($latest == "" || $arrival > $latest)} {
      set latest $arrival
    }
  }
  return $latest
}

# Latest clock arrival at the output of the given buffers
proc ::latest_output {buffers clocks} {
  estimate_parasitics -placement
  set latest 0
  foreach inst $buffers {
    set arrival [::port_arrival [get_pins [$inst getName]/Y] $clocks]
    if {$arrival != ""} {
      set latest [expr {max($latest, $arrival)}]
    }
  }
  return $latest
}

# Find the port registers
# These are the registers that an input reaches through logic alone, or
# that reach an output so. Clock, reset and scan enable reach nearly every
# register and are left out.
set inputs {}
set outputs {}
foreach port [get_ports *] {
  set name [get_name $port]
  if {[string match clk* $name] || [string match rst* $name] || $name in {scan_enable scan_mode test_mode}} {
    continue
  }
  if {[get_property $port direction] == "input"} {
    lappend inputs $port
  } elseif {[get_property $port direction] == "output"} {
    lappend outputs $port
  }
}
set data_pins [dict create]
foreach pin [sta::all_registers -data_pins] {
  dict set data_pins [get_full_name $pin] 1
}
set port_registers [dict create]
foreach pin [get_fanout -from $inputs -flat -endpoints_only] {
  if {[dict exists $data_pins [get_full_name $pin]]} {
    dict set port_registers [get_full_name [$pin instance]] [sta::sta_to_db_inst [$pin instance]]
  }
}
foreach pin [get_fanin -to $outputs -flat -startpoints_only] {
  if {![get_property $pin is_port]} {
    dict set port_registers [get_full_name [$pin instance]] [sta::sta_to_db_inst [$pin instance]]
  }
}

# Group the port registers by clock
# At the top the core and APB registers arrive about 220 ps apart, so each
# clock's registers are balanced among themselves. Where
# DSE_PORT_BALANCE_CLOCKS is set, only the clocks that it names are
# balanced and the others are left as the tree left them.
set named {}
if {[info exists ::env(DSE_PORT_BALANCE_CLOCKS)]} {
  set named $::env(DSE_PORT_BALANCE_CLOCKS)
}
set port_groups [dict create]
foreach inst [dict values $port_registers] {
  if {[$inst findITerm CLK] == "NULL"} {
    continue
  }
  set clocks [lsort [lmap clock [get_property [get_pins [$inst getName]/CLK] clocks] {get_name $clock}]]
  if {![llength $clocks]} {
    continue
  }
  set kept [expr {![llength $named]}]
  foreach clock $clocks {
    if {$clock in $named} {
      set kept 1
    }
  }
  if {$kept} {
    dict lappend port_groups $clocks $inst
  }
}
foreach clock $named {
  if {$clock ni [concat {*}[dict keys $port_groups]]} {
    error "no port registers of $clock to balance"
  }
}
set port_instances [dict create]
dict for {clocks registers} $port_groups {
  foreach inst $registers {
    dict set port_instances [$inst getName] $clocks
  }
}

# Move far branch buffers of port registers toward their leaves
# The builder puts the last branch buffer of each H-tree quadrant on the
# tree's grid, also where the quadrant's registers sit in one corner of
# it. In the lane one such buffer stood 45 um from the centroid of its 15
# leaf buffers, and its leaves at the far corner arrived 25 ps after the
# rest, with 69 ps of slew on their inputs. The buffer is moved along the
# line to the centroid, to the point that gives the earliest latest leaf
# under its parent, since moving it lengthens the parent's wire. A move
# that gains less than 2 ps is not made.
if {[info exists ::env(DSE_BRANCH_OFFSET)]} {
  set limit [expr {$::env(DSE_BRANCH_OFFSET) * $dbu}]
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [$inst findITerm Y]
    if {$output == "NULL" || [$output getNet] == "NULL" || [[$output getNet] getSigType] != "CLOCK"} {
      continue
    }
    set loads [::loads_of [$output getNet]]
    set leaves {}
    foreach iterm $loads {
      if {[string match clkbuf_leaf_* [[$iterm getInst] getName]]} {
        lappend leaves [$iterm getInst]
      }
    }
    if {![llength $leaves] || [llength $leaves] != [llength $loads]} {
      continue
    }
    set clocks {}
    foreach leaf $leaves {
      foreach iterm [::loads_of [[$leaf findITerm Y] getNet]] {
        if {[dict exists $port_instances [[$iterm getInst] getName]]} {
          set clocks [dict get $port_instances [[$iterm getInst] getName]]
        }
      }
    }
    if {![llength $clocks]} {
      continue
    }
    set center_x [expr {[tcl::mathop::+ {*}[lmap leaf $leaves {lindex [$leaf getLocation] 0}]] / [llength $leaves]}]
    set center_y [expr {[tcl::mathop::+ {*}[lmap leaf $leaves {lindex [$leaf getLocation] 1}]] / [llength $leaves]}]
    lassign [$inst getLocation] x y
    if {abs($center_x - $x) + abs($center_y - $y) <= $limit} {
      continue
    }

    # Leaves under the parent net
    set parent [[::clock_input $inst] getNet]
    set watched {}
    foreach iterm [::loads_of $parent] {
      set sibling [[$iterm getInst] findITerm Y]
      if {$sibling != "NULL" && [$sibling getNet] != "NULL"} {
        foreach leaf [::loads_of [$sibling getNet]] {
          if {[string match BUF* [[[$leaf getInst] getMaster] getName]]} {
            lappend watched [$leaf getInst]
          }
        }
      }
    }

    # Try points along the line
    set best_fraction 0.0
    set best [::latest_output $watched $clocks]
    set before $best
    foreach fraction {0.5 0.75 1.0} {
      $inst setLocation [expr {int($x + $fraction * ($center_x - $x))}] [expr {int($y + $fraction * ($center_y - $y))}]
      set latest [::latest_output $watched $clocks]
      if {$latest < $best - 2.0} {
        set best $latest
        set best_fraction $fraction
      }
    }
    $inst setLocation [expr {int($x + $best_fraction * ($center_x - $x))}] [expr {int($y + $best_fraction * ($center_y - $y))}]
    utl::info FLW 960 [format "Branch %s: %.1f um from its %d leaves, moved %.0f%% of the way, latest leaf %.1f to %.1f ps." \
      [$inst getName] [expr {(abs($center_x - $x) + abs($center_y - $y)) / double($dbu)}] [llength $leaves] \
      [expr {100 * $best_fraction}] $before $best]
    if {$best_fraction > 0} {
      incr moved
    }
  }
  if {$moved} {
    detailed_placement
  }
}
estimate_parasitics -placement

# Port registers by the buffer that clocks them
proc ::port_leaves {registers clocks} {
  set leaves [dict create]
  foreach inst $registers {
    set arrival [::port_arrival [get_pins [$inst getName]/CLK] $clocks]
    set driver [::clock_driver $inst CLK]
    if {$arrival != "" && $driver != ""} {
      dict lappend leaves [$driver getName] $arrival
    }
  }
  return $leaves
}

# Pad the early leaves of each clock
# Every leaf buffer whose earliest port register comes more than
# DSE_PORT_SKEW_WINDOW ps before the latest one of its clock gets a delay
# buffer on its input, up to three rounds. A leaf whose latest register
# would pass the latest one is left alone, and so is a register that a
# clock gate drives.
set window $::env(DSE_PORT_SKEW_WINDOW)
set delay_cell $::env(DSE_PORT_DELAY_BUFFER)
set step $::env(DSE_PORT_DELAY_STEP)
set padded 0
set padded_of [dict create]
dict for {clocks registers} $port_groups {
  set clock_name [join $clocks +]
  set first $padded
  for {set round 1} {$round <= 3} {incr round} {
    set leaves [::port_leaves $registers $clocks]
    set all [concat {*}[dict values $leaves]]
    if {![llength $all]} {
      error "no clock arrival at the port registers of $clock_name"
    }
    set latest [tcl::mathfunc::max {*}$all]
    utl::info FLW 961 [format "Round %d: %d %s port registers between %.1f and %.1f ps." $round [llength $all] \
      $clock_name [tcl::mathfunc::min {*}$all] $latest]
    set early {}
    dict for {name arrivals} $leaves {
      set inst [$block findInst $name]
      if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      if {[tcl::mathfunc::min {*}$arrivals] < $latest - $window && \
          [tcl::mathfunc::max {*}$arrivals] + $step <= $latest} {
        lappend early $inst
      }
    }
    if {![llength $early]} {
      break
    }
    foreach inst $early {
      set name [$inst getName]
      set input [$inst findITerm A]
      lassign [$inst getLocation] x y
      insert_buffer -buffer_cell $delay_cell -net [get_nets [[$input getNet] getName]] -load_pins [get_pins $name/A] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name port_delay_$padded -net_name port_delay_${padded}_out
      [$input getNet] setSigType CLOCK
      incr padded
    }
    estimate_parasitics -placement
    utl::info FLW 962 "Round $round: padded [llength $early] leaves of early $clock_name port registers."
  }
  dict set padded_of $clock_name [expr {$padded - $first}]
}
if {$padded} {
  detailed_placement
  estimate_parasitics -placement
}
dict for {clocks registers} $port_groups {
  set all [concat {*}[dict values [::port_leaves $registers $clocks]]]
  utl::info FLW 963 [format "%s port register clock arrival at the slow corner: %.1f to %.1f ps over %d registers, %d delay buffers." \
    [join $clocks +] [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] [llength $all] \
    [dict get $padded_of [join $clocks +]]]
}
