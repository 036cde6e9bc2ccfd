# Placement follow-up

# Release the registers held beside their pins
if {[info exists ::env(DSE_HELD_REGISTERS)]} {
  set released 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach pattern $::env(DSE_HELD_REGISTERS) {
      if {[$inst getPlacementStatus] == "LOCKED" && [string match $pattern [$inst getName]]} {
        $inst setPlacementStatus PLACED
        incr released
      }
    }
  }
  utl::info FLW 942 "Released $released held registers."
}

# Buffer the long nets behind constant test ports
# A port held by case analysis makes its nets constant, and repair passes
# them by: in run 14 the inverter behind scan_mode drove 333 um of wire at
# 902.8 ps of slew. Each load that lies more than a repeater span away gets a
# chain of buffers along an L from the driver.
proc ::repeat_toward {net driver_x driver_y loads span master index} {
  set block [ord::get_db_block]
  foreach load $loads {
    lassign [[$load getInst] getLocation] x y
    set length [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    set count [expr {$length / $span}]
    if {$count == 0} {
      continue
    }
    set feed $net
    for {set k 1} {$k <= $count} {incr k} {
      set along [expr {$k * $length / ($count + 1)}]
      set run_x [expr {abs($x - $driver_x)}]
      if {$along <= $run_x} {
        set bx [expr {$driver_x + ($x > $driver_x ? $along : -$along)}]
        set by $driver_y
      } else {
        set bx $x
        set by [expr {$driver_y + ($y > $driver_y ? 1 : -1) * ($along - $run_x)}]
      }
      set buffer [odb::dbInst_create $block $master "constant_repeater_${index}_$k"]
      $buffer setLocation $bx $by
      $buffer setPlacementStatus PLACED
      set next [odb::dbNet_create $block "constant_repeater_net_${index}_$k"]
      [$buffer findITerm A] connect $feed
      [$buffer findITerm Y] connect $next
      set feed $next
    }
    $load disconnect
    $load connect $feed
    incr index
  }
  return $index
}

if {[info exists ::env(DSE_CONSTANT_PORTS)]} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
  set span [expr {80 * [$block getDbUnitsPerMicron]}]
  set index 0
  foreach name $::env(DSE_CONSTANT_PORTS) {
    set port [$block findBTerm $name]
    set nets [list [$port getNet]]
    for {set k 0} {$k < [llength $nets]} {incr k} {
      foreach iterm [[lindex $nets $k] getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(INV|BUF)} [[$inst getMaster] getName]]} {
          lappend nets [[$inst findITerm Y] getNet]
        }
      }
    }
    foreach net $nets {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver == ""} {
        set box [$port getBBox]
        set origin [list [$box xMin] [$box yMin]]
      } else {
        set origin [[$driver getInst] getLocation]
      }
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      set index [::repeat_toward $net {*}$origin $loads $span $master $index]
    }
  }
  global_connect
  detailed_placement
  utl::info FLW 934 "Added repeaters toward $index far loads of constant ports."
}

# Buffer each partition output just outside its pin
# A partition drives its outputs through the small buffers of its own port
# buffering, and at the top they met wires of up to 15 fF: rebuilt_data left
# the rebuild partition 626 ps after its clock pin at SS, against 406 ps for
# a pin with a short wire (run 16 at the clock tree, rebuild to crossbar
# -44.0 ps). A buffer beside each output pin takes the top's wire instead.
if {[info exists ::env(DSE_PARTITION_OUTPUT_BUFFER)]} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(DSE_PARTITION_OUTPUT_BUFFER)]
  set reach [expr {round(2.5 * [$block getDbUnitsPerMicron])}]
  set count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net == "NULL" || [$net getSigType] != "SIGNAL"} {
        continue
      }
      set loads {}
      foreach other [$net getITerms] {
        if {[$other getInst] != $inst} {
          lappend loads $other
        }
      }
      if {![llength $loads] || [llength [$net getBTerms]]} {
        continue
      }

      # Step out of the partition across its nearest edge
      lassign [$iterm getAvgXY] found x y
      set gaps [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] \
        [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]]
      switch [lsearch $gaps [tcl::mathfunc::min {*}$gaps]] {
        0 { set x [expr {[$box xMin] - $reach}] }
        1 { set x [expr {[$box xMax] + $reach}] }
        2 { set y [expr {[$box yMin] - $reach}] }
        3 { set y [expr {[$box yMax] + $reach}] }
      }

      set buffer [odb::dbInst_create $block $master "partition_output_buffer_$count"]
      set wire [odb::dbNet_create $block "partition_output_$count"]
      foreach load $loads {
        $load disconnect
        $load connect $wire
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $wire
      $buffer setLocation [expr {int($x)}] [expr {int($y)}]
      $buffer setPlacementStatus PLACED
      incr count
    }
  }
  global_connect
  detailed_placement
  utl::info FLW 935 "Buffered $count partition outputs beside their pins."
}

# Repair setup before the tree
# The stock flow repairs timing only after the clock tree. Wide fanouts such
# as the core reset leave placement far behind the clock otherwise, and the
# buffers that repair_design strings along them are slow.
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
estimate_parasitics -placement
report_worst_slack -max

# Connect the supplies of the buffers that repair added
global_connect
