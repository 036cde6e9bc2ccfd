# Port registers held beside their pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the port that each register drives, through combinational cells
# The result stage drives its pins through a multiplexer per bit.
proc ::driven_port {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] != "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  for {set k 0} {$k < [llength $nets] && $k < 16} {incr k} {
    set net [lindex $nets $k]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] == "OUTPUT"} {
        return $bterm
      }
    }
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      set master [$load getMaster]
      if {[$iterm isInputSignal] && ![$master isBlock] && ![regexp {^(SDF|DFF|ICG|DHL|DLL)} [$master getName]]} {
        set output [$load findITerm Y]
        if {$output != "NULL" && [$output getNet] != "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return ""
}

# Collect the registers and the x of their pins
# Left free, the result register sat next to the merge, 200 um from its pins
# (run 16: -57.2 ps from result_tready, -3.9 ps at the outputs). A region
# did not hold its cells, a group made global placement diverge (GPL-0304),
# and a move after global placement left the enable tree behind. Fixed here,
# the registers draw their multiplexers and enable tree to them.
set targets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set held 0
  foreach pattern $::env(DSE_HELD_REGISTERS) {
    if {[string match $pattern $name]} {
      set held 1
    }
  }
  if {!$held || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    continue
  }
  set port [::driven_port $inst]

  # Put a register that drives no port beside the input that it samples
  if {$port == "" && [info exists ::env(DSE_HELD_NEAR)]} {
    set port [$block findBTerm $::env(DSE_HELD_NEAR)]
  }
  if {$port == ""} {
    utl::warn FLW 937 "Held register $name drives no output port; it is left to the placer."
    continue
  }
  set box [$port getBBox]
  lappend targets [list [expr {([$box xMin] + [$box xMax]) / 2}] $inst]
}
if {![llength $targets]} {
  utl::error FLW 938 "No register matches DSE_HELD_REGISTERS ($::env(DSE_HELD_REGISTERS))."
}
set targets [lsort -integer -index 0 $targets]

# Rows of the band above the south edge, under the pins' middle
set low_x [lindex $targets 0 0]
set high_x [lindex $targets end 0]
set middle_x [expr {($low_x + $high_x) / 2}]
set band_low [expr {round($::env(DSE_HELD_BAND_FROM) * $dbu)}]
set row_count $::env(DSE_HELD_ROWS)
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $band_low && [$box xMin] <= $middle_x && [$box xMax] >= $middle_x} {
    lappend rows [list [$box yMin] $row]
  }
}
set rows [lrange [lsort -integer -index 0 $rows] 0 [expr {$row_count - 1}]]
if {[llength $rows] < $row_count} {
  utl::error FLW 939 "Only [llength $rows] rows lie under the held registers' pins."
}

# Note the fixed cells in each row, the taps among them
set blocked [dict create]
foreach inst [$block getInsts] {
  if {![$inst isFixed] || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach entry $rows {
    lassign $entry y row
    if {[$box yMin] <= $y && [$box yMax] > $y} {
      dict lappend blocked $y [list [$box xMin] [$box xMax]]
    }
  }
}

# Deal the registers to the rows in pin order
set site [[[lindex $rows 0 1] getSite] getWidth]
set dealt [dict create]
set index 0
foreach target $targets {
  dict lappend dealt [expr {$index % $row_count}] $target
  incr index
}

# Move a cell east or west off the fixed cells of its row, keeping a gap
# east of it
proc ::clear_of {x width gap spans origin site direction} {
  set moved 1
  while {$moved} {
    set moved 0
    foreach span $spans {
      lassign $span from to
      if {$x < $to && $x + $width + $gap > $from} {
        if {$direction > 0} {
          set x [expr {$origin + (($to - $origin + $site - 1) / $site) * $site}]
        } else {
          set x [expr {$origin + (($from - $width - $gap - $origin) / $site) * $site}]
        }
        set moved 1
      }
    }
  }
  return $x
}

# Place each row's registers under their pins, six sites apart
# A pass from the west puts each cell at its pin or after its neighbour, and
# a pass from the east pulls back the cells whose pins lie past the row's
# end. The placer's repair can upsize a fixed cell in place, to the east:
# 16 event flops placed side by side were upsized into each other (DPL-0033
# in run 17), and a stage flop one site from a tap into the tap (run 18).
# Six sites hold the growth from SDFHx1 to SDFHx4.
set gap [expr {6 * $site}]
for {set r 0} {$r < $row_count} {incr r} {
  lassign [lindex $rows $r] y row
  set origin_x [[$row getBBox] xMin]
  set end_x [[$row getBBox] xMax]
  set spans [expr {[dict exists $blocked $y] ? [dict get $blocked $y] : {}}]
  set cells {}
  set next_x $origin_x
  foreach target [expr {[dict exists $dealt $r] ? [dict get $dealt $r] : {}}] {
    lassign $target pin_x inst
    set width [[$inst getMaster] getWidth]
    set x [expr {max($pin_x - $width / 2, $next_x)}]
    set x [expr {$origin_x + (($x - $origin_x + $site - 1) / $site) * $site}]
    set x [::clear_of $x $width $gap $spans $origin_x $site 1]
    lappend cells [list $inst $x $width]
    set next_x [expr {$x + $width + $gap}]
  }
  set limit [expr {$end_x - $gap}]
  for {set k [expr {[llength $cells] - 1}]} {$k >= 0} {incr k -1} {
    lassign [lindex $cells $k] inst x width
    if {$x + $width > $limit} {
      set x [expr {$origin_x + (($limit - $width - $origin_x) / $site) * $site}]
      set x [::clear_of $x $width $gap $spans $origin_x $site -1]
    }
    if {$x < $origin_x} {
      utl::error FLW 941 "The held registers overflow the row at [expr {double($y) / $dbu}] um."
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
    set limit [expr {$x - $gap}]
  }
}
utl::info FLW 940 "Fixed [llength $targets] registers in $row_count rows beside their pins\
  ([format %.1f [expr {double($low_x) / $dbu}]] to [format %.1f [expr {double($high_x) / $dbu}]] um)."
