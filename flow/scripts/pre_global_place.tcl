# Port registers held beside their pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the port that each register drives, through inverters and buffers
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
      if {[$iterm isInputSignal] && [regexp {^(INV|BUF)} [[$load getMaster] getName]]} {
        lappend nets [[$load findITerm Y] getNet]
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

# Deal the registers to the rows in pin order and place each under its pin
# The placer's repair can upsize a fixed cell in place. The result register
# kept its sizes, but 16 event flops placed side by side were upsized into
# each other (DPL-0033 in run 17).
set site [[[lindex $rows 0 1] getSite] getWidth]
set row_end [dict create]
foreach entry $rows {
  dict set row_end [lindex $entry 0] [[[lindex $entry 1] getBBox] xMin]
}
set index 0
foreach target $targets {
  lassign $target pin_x inst
  lassign [lindex $rows [expr {$index % $row_count}]] y row
  set width [[$inst getMaster] getWidth]
  set origin_x [[$row getBBox] xMin]
  set x [expr {max($pin_x - $width / 2, [dict get $row_end $y] + $site)}]
  set x [expr {min($x, [[$row getBBox] xMax] - $width * ($row_count + [llength $targets] - $index) / $row_count)}]
  set x [expr {max($x, [dict get $row_end $y] + $site)}]
  set x [expr {$origin_x + (($x - $origin_x + $site - 1) / $site) * $site}]
  set moved 1
  while {$moved} {
    set moved 0
    foreach span [expr {[dict exists $blocked $y] ? [dict get $blocked $y] : {}}] {
      lassign $span from to
      if {$x < $to && $x + $width > $from} {
        set x [expr {$origin_x + (($to - $origin_x + $site - 1) / $site) * $site}]
        set moved 1
      }
    }
  }
  if {$x + $width > [[$row getBBox] xMax]} {
    utl::error FLW 941 "The held registers overflow the row at [expr {double($y) / $dbu}] um."
  }
  $inst setOrient [$row getOrient]
  $inst setLocation $x $y
  $inst setPlacementStatus LOCKED
  dict set row_end $y [expr {$x + $width}]
  incr index
}
utl::info FLW 940 "Fixed [llength $targets] registers in $row_count rows beside their pins\
  ([format %.1f [expr {double($low_x) / $dbu}]] to [format %.1f [expr {double($high_x) / $dbu}]] um)."
