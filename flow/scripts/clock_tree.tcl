# Core clock trunk and taps

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spacing [expr {$::env(DSE_CLOCK_TRUNK_SPACING) * $dbu}]
set trunk_master [[ord::get_db] findMaster $::env(DSE_CLOCK_TRUNK_BUFFER)]
set tap_master [[ord::get_db] findMaster $::env(DSE_CLOCK_TAP_BUFFER)]
set pin_master [[ord::get_db] findMaster $::env(DSE_CLOCK_PIN_BUFFER)]

proc ::clock_buffer {block master name x y input} {
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block "${name}_out"]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  return $inst
}

# Point at a given length along an L between two points
proc ::along {from_x from_y to_x to_y length x_first} {
  if {$x_first} {
    set run [expr {abs($to_x - $from_x)}]
    if {$length <= $run} {
      return [list [expr {$from_x + ($to_x >= $from_x ? 1 : -1) * $length}] $from_y]
    }
    return [list $to_x [expr {$from_y + ($to_y >= $from_y ? 1 : -1) * ($length - $run)}]]
  }
  lassign [::along $from_y $from_x $to_y $to_x $length 1] y x
  return [list $x $y]
}

# Repeaters every spacing along an L, named NAME_1 to NAME_n
# The last one stands at the end point. Returns the list of repeaters.
proc ::clock_line {block master name from_x from_y to_x to_y x_first spacing input} {
  set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
  set count [expr {max(1, int(round($length / double($spacing))))}]
  set line {}
  for {set index 1} {$index <= $count} {incr index} {
    lassign [::along $from_x $from_y $to_x $to_y [expr {$index * $length / double($count)}] $x_first] x y
    set repeater [::clock_buffer $block $master ${name}_$index $x $y $input]
    set input [[$repeater findITerm Y] getNet]
    lappend line $repeater
  }
  return $line
}

# Find the clock port and the sinks left on its net
# The partitions' clock pins are already off the net.
set port [$block findBTerm clk_core]
set source [$port getNet]
set box [$port getBBox]
set root_x [expr {([$box xMin] + [$box xMax]) / 2}]
set root_y [expr {([$box yMin] + [$box yMax]) / 2}]
set sinks [lmap iterm [$source getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]

# Find the partitions and the channels between them
# The spine runs between the two rows of partitions, the hub column
# between the partitions west and east of the clock port, and the strip
# between the east partition and the notch.
set partitions {}
set below_top 0
set above_bottom [[$block getDieArea] yMax]
set west_edge 0
set east_edge [[$block getDieArea] xMax]
set strip_bottom $root_y
foreach inst [$block getInsts] {
  set pin [$inst findITerm clk_core]
  if {![[$inst getMaster] isBlock] || $pin == "NULL"} {
    continue
  }
  lassign [$pin getAvgXY] found pin_x pin_y
  set outline [$inst getBBox]
  set facing [expr {abs($pin_y - [$outline yMax]) < $dbu || abs($pin_y - [$outline yMin]) < $dbu ? "spine" : "column"}]
  lappend partitions [list $inst $pin_x $pin_y $facing]
  if {[$outline yMax] <= $root_y} {
    set below_top [expr {max($below_top, [$outline yMax])}]
  } else {
    set above_bottom [expr {min($above_bottom, [$outline yMin])}]
  }
  if {[$outline xMax] <= $root_x} {
    set west_edge [expr {max($west_edge, [$outline xMax])}]
  } elseif {[$outline xMin] >= $root_x} {
    set east_edge [expr {min($east_edge, [$outline xMin])}]
    set strip_bottom [$outline yMax]
  }
}
set spine_y [expr {($below_top + $above_bottom) / 2}]
set column_x [expr {($west_edge + $east_edge) / 2}]
set strip_y [expr {($strip_bottom + $root_y) / 2}]

# Place the root at the port
set root [::clock_buffer $block $trunk_master clock_root $root_x $root_y $source]
set root_net [[$root findITerm Y] getNet]

# Run one line from the root towards each partition pin
# Partitions whose pins face the spine at the same x share a line along
# the spine, and a buffer beside each pin takes the clock from its end.
# The rebuild partition's pin faces the hub column, so its line runs down
# the column first. The first repeater of a line is its head, ahead of
# which the balancing step pads every line but the slowest.
set lines [dict create]
foreach entry $partitions {
  lassign $entry inst pin_x pin_y facing
  set key [expr {$facing eq "spine" ? "spine_[expr {int($pin_x / $dbu)}]" : [$inst getName]}]
  dict lappend lines $key $entry
}
dict for {key members} $lines {
  lassign [lindex $members 0] inst pin_x pin_y facing
  set name "clock_[join [lmap entry $members {[lindex $entry 0] getName}] _]"
  if {$facing eq "spine"} {
    set line [::clock_line $block $trunk_master $name $root_x $root_y $pin_x $spine_y 1 $spacing $root_net]
  } else {
    set line [::clock_line $block $trunk_master $name $root_x $root_y [expr {$pin_x - 20 * $dbu}] $pin_y 0 $spacing $root_net]
  }
  [lindex $line 0] rename ${name}_head
  set end_net [[[lindex $line end] findITerm Y] getNet]
  foreach entry $members {
    lassign $entry inst pin_x pin_y facing
    set offset [expr {$facing eq "spine" ? [list 0 [expr {($pin_y > $spine_y ? -2 : 2) * $dbu}]] : [list [expr {-2 * $dbu}] 0]}]
    set buffer [::clock_buffer $block $pin_master clock_[$inst getName]_pin \
      [expr {$pin_x + [lindex $offset 0]}] [expr {$pin_y + [lindex $offset 1]}] $end_net]
    [$inst findITerm clk_core] connect [[$buffer findITerm Y] getNet]
  }
}

# The trunk clocks the partitions, so the follow-up hook leaves them alone
if {[info exists ::macro_clock_pins]} {
  set ::macro_clock_pins [lmap entry $::macro_clock_pins {
    expr {[[lindex $entry 0] getName] in [lmap part $partitions {[lindex $part 0] getName}] ? [continue] : $entry}
  }]
}

# Register trunk
# One buffer at the root heads every register tap, so that the common
# delay that the taps need is padded once ahead of it.
set registers [::clock_buffer $block $trunk_master clock_registers_head $root_x $root_y $root_net]
set registers_net [[$registers findITerm Y] getNet]

# Lay out the register arms and their taps
# West along the spine to the farthest partition pin, south down the hub
# column to the lowest register, east along the strip to the farthest one.
set xs [lmap iterm $sinks {lindex [$iterm getAvgXY] 1}]
set ys [lmap iterm $sinks {lindex [$iterm getAvgXY] 2}]
set west_x [tcl::mathfunc::min {*}[lmap entry $partitions {lindex $entry 1}]]
set arms [list \
  west [list $west_x $spine_y 1] \
  south [list $column_x [expr {[tcl::mathfunc::min {*}$ys] + $spacing / 8}] 1] \
  east [list [expr {[tcl::mathfunc::max {*}$xs] - $spacing / 4}] $strip_y 0]]
set taps [list [list root $registers $root_x $root_y]]
foreach {arm end} $arms {
  lassign $end end_x end_y x_first
  foreach repeater [::clock_line $block $trunk_master clock_$arm $root_x $root_y $end_x $end_y $x_first $spacing $registers_net] {
    lassign [$repeater getLocation] x y
    lappend taps [list [string range [$repeater getName] 6 end] $repeater $x $y]
  }
}

proc ::nearest_tap {taps x y} {
  set best ""
  foreach tap $taps {
    lassign $tap name inst tap_x tap_y
    set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $tap $distance]
    }
  }
  return [lindex $best 0]
}

# Size the clock gates to drive their registers without a tree
# The gate split leaves at most DSE_GATE_SPLIT registers beside each gate,
# and one LVT gate of a tap buffer's strength keeps the gated registers
# within a few picoseconds of each other at every corner.
set gate_master [[ord::get_db] findMaster $::env(DSE_CLOCK_GATE_CELL)]
set apb [[$block findBTerm clk_apb] getNet]
set gates 0
foreach iterm [concat $sinks [$apb getITerms]] {
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
    incr gates
  }
}

# Move every sink to a tap net of its nearest tap
# Registers and clock gates take separate nets, so that the balancing
# step can give the gates the lead of their own delay.
set tap_nets [dict create]
foreach iterm $sinks {
  lassign [$iterm getAvgXY] found x y
  lassign [::nearest_tap $taps $x $y] tap_name tap tap_x tap_y
  set kind [expr {[string match ICG* [[[$iterm getInst] getMaster] getName]] ? "gates" : "registers"}]
  set name clock_${tap_name}_$kind
  if {![dict exists $tap_nets $name]} {
    set buffer [::clock_buffer $block $tap_master $name $tap_x $tap_y [[$tap findITerm Y] getNet]]
    dict set tap_nets $name [[$buffer findITerm Y] getNet]
  }
  $iterm disconnect
  $iterm connect [dict get $tap_nets $name]
}
global_connect
detailed_placement

# Build the taps' trees and the APB clock's tree in the builder's one run
set built [lmap net [dict values $tap_nets] {$net getName}]
lappend built [$apb getName]
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {$built}"
utl::info FLW 940 "Clock trunk: [dict size $lines] partition lines, [llength $taps] register taps, [dict size $tap_nets] tap nets, $gates clock gates resized."
