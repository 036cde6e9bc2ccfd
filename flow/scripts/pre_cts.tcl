# Clock tree set-up

# Estimate clock wires on M5
# The platform estimates clock wires at 51 ohm/um, while M5, where the
# router takes the trunks, has 19. The builder otherwise sizes for wires
# that are far slower than the routed ones.
set_wire_rc -clock -layer M5

# Estimate the top's trunk as routed
# M5's values still put each 80 um stage of the top's trunk at 47 ps at SS,
# where the routed stages read 33 to 40 ps (run 20). The balance then padded
# the taps near the port for delay that the far ones never had, and the
# routed branches came 50 ps apart. 12 ohm/um and 0.13 fF/um bring the
# estimated trunk within 5 ps of the routed one at every tap.
if {[info exists ::env(DSE_CLOCK_TRUNK_SPACING)]} {
  set_wire_rc -clock -resistance 0.012 -capacitance 0.13
}

# Split large clock gates
# A gate that clocks a few hundred registers across the die sits three tree
# levels above them, so its enable had 150 to 260 ps less than a cycle (the
# merge's main gate missed by 159 ps). Clones of the gate, each beside at
# most DSE_GATE_SPLIT of its registers, keep the tree below them shallow.
# A clone whose registers spread over more than DSE_GATE_SPAN um (x plus
# y) is split again, since the trunk drives them from the gate alone, down
# to a single register. Run 21 had left clones of under four registers
# whole, and one of three registers over 110 um in crossbar lane 3 gave
# the top's worst clock pin at sign-off (82.5 ps at TT against 60).
proc ::gate_groups {sinks limit {span 0}} {
  set xs [lmap item $sinks {lindex $item 1}]
  set ys [lmap item $sinks {lindex $item 2}]
  set extent [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= $limit && ($span == 0 || $extent <= $span || [llength $sinks] < 2)} {
    return [list $sinks]
  }
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [::gate_groups [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
    [::gate_groups [lrange $sorted $half end] $limit $span]]
}

set block [ord::get_db_block]
if {[info exists ::env(DSE_GATE_SPLIT)]} {
  set limit $::env(DSE_GATE_SPLIT)
  set span [expr {[info exists ::env(DSE_GATE_SPAN)] ? $::env(DSE_GATE_SPAN) * [$block getDbUnitsPerMicron] : 0}]
  set split 0
  set clones 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated == "NULL"} {
      continue
    }
    set sinks {}
    foreach iterm [$gated getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        lappend sinks [list $iterm $x $y]
      }
    }
    if {![llength $sinks]} {
      continue
    }
    set groups [::gate_groups $sinks $limit $span]
    if {[llength $groups] == 1} {
      continue
    }
    set index 0
    foreach group $groups {
      set gate $inst
      if {$index > 0} {
        set gate [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_split_$index"]
        foreach pin {CLK ENA SE} {
          [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block "[$gated getName]_split_$index"]
        $net setSigType CLOCK
        [$gate findITerm GCLK] connect $net
        foreach item $group {
          [lindex $item 0] disconnect
          [lindex $item 0] connect $net
        }
        incr clones
      }
      set x [expr {int([tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / [llength $group])}]
      set y [expr {int([tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / [llength $group])}]
      $gate setLocation $x $y
      $gate setPlacementStatus PLACED
      incr index
    }
    incr split
  }
  global_connect
  detailed_placement
  utl::info FLW 926 "Split $split clock gates into $clones more, at most $limit registers each."
}

# Take the macros' clock pins off the net
# The builder would give the SRAMs and partitions a macro tree of their own,
# balanced to neither the registers nor the partitions' inner latency. The
# clock tree hook drives each from a point of the register tree that gives
# it the lead it needs.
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

# Core clock trunk and taps
if {[info exists ::env(DSE_CLOCK_TRUNK_SPACING)]} {
  source [file join [file dirname [info script]] clock_tree.tcl]
}
