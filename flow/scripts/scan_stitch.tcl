# Scan chain stitching by location

set block [ord::get_db_block]

# Net that feeds a scan output, from a buffer of its own beside the chain's end
# The chain's last flop also drives functional loads, at times across the die.
# With the port on that net, repair buffered it as one tree and the port hung
# at its far end (scan_out[0] missed setup by 182.6 ps in run 14). A buffer
# beside the flop gives the port a branch that repair times on its own.
# A level sets DSE_SCAN_PORT_TAP to use it; the partitions, whose chain ends
# lie beside their ports, go without.
proc ::scan_port_tap {tail_inst tail index} {
  if {![info exists ::env(DSE_SCAN_PORT_TAP)]} {
    return $tail
  }
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R] "scan_out_tap_$index"]
  set net [odb::dbNet_create $block "scan_out_tap_net_$index"]
  lassign [$tail_inst getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $tail
  [$buffer findITerm Y] connect $net
  return $net
}

# Put a scan output's port buffers back beside its port
# Global placement runs before the chains are stitched, so the buffer lies
# beside the partition pin that drove the port then: in run 15 the buffer of
# scan_out[3] stood 430 um from its port, and the chain's end reached it
# through 800 ps of repeaters.
proc ::scan_port_place {sink out_port} {
  if {![info exists ::env(DSE_SCAN_PORT_TAP)]} {
    return
  }
  set box [$out_port getBBox]
  set net [$out_port getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver == "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return
    }
    set inst [$driver getInst]
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus PLACED
    if {[$driver getInst] == [$sink getInst]} {
      return
    }
    set net [[$inst findITerm A] getNet]
  }
}

# Clock root of a register, through buffers and clock gates
proc ::scan_clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] == "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver == ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match BUF* $master] || [string match HB* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Net that a port's chain starts from, past any port buffer
proc ::scan_head_net {bterm} {
  set net [$bterm getNet]
  while {[llength [$net getITerms]] == 1} {
    set iterm [lindex [$net getITerms] 0]
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      break
    }
    set net [[$inst findITerm Y] getNet]
  }
  return $net
}

# Input pin behind a port's output buffers that a tie cell holds, if any
proc ::scan_tied_input {bterm} {
  set net [$bterm getNet]
  set sink ""
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver == ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match TIE* $master]} {
      return [list $sink $inst]
    }
    if {![string match BUF* $master]} {
      return ""
    }
    set sink [$inst findITerm A]
    set net [$sink getNet]
  }
  return ""
}

# Port buffer input nearest a port's driver, and the driver's net
proc ::scan_port_source {bterm} {
  set net [$bterm getNet]
  set sink ""
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver == "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return [list $sink $net]
    }
    set sink [[$driver getInst] findITerm A]
    set net [$sink getNet]
  }
  return [list $sink $net]
}

# Collect scan flops by clock
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set root [::scan_clock_root [[$inst findITerm CLK] getNet]]
  if {$root == ""} {
    utl::error FLW 911 "[$inst getName] has a clock that no clock port drives"
  }
  dict lappend domains $root $inst
}

# Chains of each clock, from the port names
# On the top, chains 0 to 3 carry clk_core and 4 and 5 clk_apb.
set inputs {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    lappend inputs $index
  }
}
if {[dict size $domains] == 1} {
  set chains [dict create [lindex [dict keys $domains] 0] [lsort -integer $inputs]]
} else {
  set chains [dict create clk_core {0 1 2 3} clk_apb {4 5}]
}

# Stitch each clock's flops along a serpentine
# Bands 10 um tall, run east and west in turn, give short links, and
# cutting the path into equal runs keeps the chains within one flop.
set dbu [$block getDbUnitsPerMicron]
set band [expr {10 * $dbu}]
dict for {clock flops} $domains {
  if {![dict exists $chains $clock]} {
    utl::error FLW 912 "No scan chain is planned for clock $clock"
  }
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set ordered [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]

  # Set aside the flop nearest each scan output behind a partition
  # Such a chain ends on a top register, and both ends of its run can lie
  # far from the port: the last flop then drove the port through 600 ps of
  # wire. The flop nearest the port goes last instead, and the one long
  # link to it is timed at the shift clock only.
  set tails [dict create]
  foreach index [dict get $chains $clock] {
    set out_port [$block findBTerm "scan_out\[$index\]"]
    set feeds 0
    foreach iterm [[::scan_head_net [$block findBTerm "scan_in\[$index\]"]] getITerms] {
      if {[$iterm isInputSignal]} {
        set feeds 1
      }
    }
    if {!$feeds || [::scan_tied_input $out_port] != ""} {
      continue
    }
    set port_x [[$out_port getBBox] xMin]
    set port_y [[$out_port getBBox] yMin]
    set nearest 0
    set best ""
    for {set i 0} {$i < [llength $ordered]} {incr i} {
      lassign [[lindex $ordered $i] getLocation] x y
      set distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
      if {$best == "" || $distance < $best} {
        set best $distance
        set nearest $i
      }
    }
    dict set tails $index [lindex $ordered $nearest]
    set ordered [lreplace $ordered $nearest $nearest]
  }

  set indices [dict get $chains $clock]
  set count [llength $indices]
  set total [llength $ordered]
  for {set k 0} {$k < $count} {incr k} {
    set index [lindex $indices $k]
    set first [expr {($total * $k) / $count}]
    set last [expr {($total * ($k + 1)) / $count - 1}]
    set members [lrange $ordered $first $last]

    # Find where the chain's port already feeds a partition
    set head [::scan_head_net [$block findBTerm "scan_in\[$index\]"]]
    set moved {}
    foreach iterm [$head getITerms] {
      if {[$iterm isInputSignal]} {
        lappend moved $iterm
      }
    }
    set out_port [$block findBTerm "scan_out\[$index\]"]
    set after_partitions [expr {[llength $moved] && [::scan_tied_input $out_port] == ""}]

    # End the chain near its output port
    # Behind a partition the chain's flops go last, so that a top register
    # drives the port. The partition's own last flop would otherwise drive
    # it, with the partition's clock latency and a wire across the die.
    if {$after_partitions} {
      set port_x [[$out_port getBBox] xMin]
      set port_y [[$out_port getBBox] yMin]
      lassign [[lindex $members 0] getLocation] first_x first_y
      lassign [[lindex $members end] getLocation] last_x last_y
      if {abs($first_x - $port_x) + abs($first_y - $port_y) < abs($last_x - $port_x) + abs($last_y - $port_y)} {
        set members [lreverse $members]
      }
      lappend members [dict get $tails $index]
    }

    # Link each flop's output to the next one's scan input
    for {set i 1} {$i < [llength $members]} {incr i} {
      set previous [lindex $members [expr {$i - 1}]]
      set qn [[$previous findITerm QN] getNet]
      if {$qn == "NULL"} {
        set qn [odb::dbNet_create $block "scan_link_${index}_$i"]
        [$previous findITerm QN] connect $qn
      }
      [[lindex $members $i] findITerm SI] connect $qn
    }
    set tail_inst [lindex $members end]
    set tail [[$tail_inst findITerm QN] getNet]
    if {$tail == "NULL"} {
      set tail [odb::dbNet_create $block "scan_tail_$index"]
      [$tail_inst findITerm QN] connect $tail
    }

    if {$after_partitions} {
      # Take the partitions' chain end off the port and into the first flop
      lassign [::scan_port_source $out_port] sink source
      set port_feed [::scan_port_tap $tail_inst $tail $index]
      if {$sink != ""} {
        $sink disconnect
        $sink connect $port_feed
        ::scan_port_place $sink $out_port
      } else {
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$index"]
        set port_net [odb::dbNet_create $block "scan_out_net_$index"]
        set box [$out_port getBBox]
        $buffer setLocation [$box xMin] [$box yMin]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $port_feed
        [$buffer findITerm Y] connect $port_net
        $out_port disconnect
        $out_port connect $port_net
      }
      [[lindex $members 0] findITerm SI] connect $source
    } else {
      # Start the chain at its input port and move what the port fed to the chain's end
      foreach iterm $moved {
        $iterm disconnect
        $iterm connect $tail
      }
      [[lindex $members 0] findITerm SI] connect $head

      # Drive a tied scan output from the chain's end
      set tied [::scan_tied_input $out_port]
      if {$tied != ""} {
        lassign $tied sink tie
        set tie_net [[$tie findITerm [expr {[string match TIEHI* [[$tie getMaster] getName]] ? "H" : "L"}]] getNet]
        set port_feed [::scan_port_tap $tail_inst $tail $index]
        if {$sink == ""} {
          # Buffer the port, since sign-off wants a buffer at every port
          set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$index"]
          set port_net [odb::dbNet_create $block "scan_out_net_$index"]
          set box [$out_port getBBox]
          $buffer setLocation [$box xMin] [$box yMin]
          $buffer setPlacementStatus PLACED
          [$buffer findITerm A] connect $port_feed
          [$buffer findITerm Y] connect $port_net
          $out_port disconnect
          $out_port connect $port_net
        } else {
          $sink disconnect
          $sink connect $port_feed
          ::scan_port_place $sink $out_port
        }
        if {[llength [$tie_net getITerms]] <= 1 && [llength [$tie_net getBTerms]] == 0} {
          odb::dbInst_destroy $tie
          odb::dbNet_destroy $tie_net
        }
      }
    }
    utl::info FLW 913 "Scan chain $index ($clock): [llength $members] flops, from scan_in\[$index\]\
      [expr {$after_partitions ? "behind [llength $moved] partition chain input(s), to scan_out\[$index\]" : "to scan_out\[$index\]"}]."
  }
}

# Connect the supplies of the port buffers added before this hook
global_connect
