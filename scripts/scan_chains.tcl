# Scan chain trace of a stitched database

read_db $::env(DSE_SCAN_DB)
set block [ord::get_db_block]

# Write the netlist that the shift simulation runs
write_verilog $::env(DSE_SCAN_NETLIST)

# Classify a sink pin on the scan path
# Returns flop, buffer, inverter, macro or an empty string.
proc ::scan_sink_kind {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set name [$master getName]
  set pin [[$iterm getMTerm] getName]
  if {[$master isBlock] || [string match fakeram* $name] || [string match dse_* $name]} {
    if {[regexp {^scan_in\[\d+\]$} $pin]} {
      return macro
    }
    return ""
  }
  if {$pin == "SI" && [$inst findITerm SE] != "NULL"} {
    return flop
  }
  if {$pin == "A" && [regexp {^(BUF|HB)} $name]} {
    return buffer
  }
  if {$pin == "A" && [regexp {^INV} $name]} {
    return inverter
  }
  return ""
}

# Next scan element from a net, through buffers and inverters
# Returns a list of {kind object inversions} for every element reached.
proc ::scan_next {net} {
  set found {}
  set waiting [list [list $net 0]]
  set seen {}
  while {[llength $waiting] > 0} {
    lassign [lindex $waiting 0] net inversions
    set waiting [lrange $waiting 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] == "OUTPUT" && [string match {scan_out\[*} [$bterm getName]]} {
        lappend found [list port $bterm $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set kind [::scan_sink_kind $iterm]
      switch $kind {
        flop - macro {
          lappend found [list $kind $iterm $inversions]
        }
        buffer - inverter {
          set output [[$iterm getInst] findITerm Y]
          set next [$output getNet]
          if {$next != "NULL"} {
            lappend waiting [list $next [expr {$inversions + ($kind == "inverter")}]]
          }
        }
      }
    }
  }
  return $found
}

# Clock port that reaches a register, through buffers and clock gates
proc ::scan_clock_port {net} {
  for {set depth 0} {$depth < 64 && $net != "NULL"} {incr depth} {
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
      return "undriven"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return "logic ($master)"
    }
  }
  return "unknown"
}

# Follow each chain from its input port
set report [open $::env(DSE_SCAN_REPORT) w]
set failures 0
set inputs {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    lappend inputs $index
  }
}
foreach index [lsort -integer $inputs] {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set flops {}
  set segments {}
  set inversions 0
  set clocks {}
  set last ""
  set end ""
  set problem ""
  set limit [expr {[llength [$block getInsts]] + 10}]
  while {$net != "NULL" && $problem == "" && $end == ""} {
    set next [::scan_next $net]
    if {[llength $next] != 1} {
      set problem "[llength $next] scan elements follow net [$net getName]"
      break
    }
    lassign [lindex $next 0] kind object passed
    incr inversions $passed
    if {$kind != "port"} {
      set last $kind
    }
    switch $kind {
      port {
        set end [$object getName]
      }
      flop {
        set inst [$object getInst]
        lappend flops [$inst getName]
        dict incr clocks [::scan_clock_port [[$inst findITerm CLK] getNet]]
        set output [$inst findITerm QN]
        if {$output != "NULL"} {
          incr inversions
        } else {
          set output [$inst findITerm Q]
        }
        set net [$output getNet]
        if {$net == "NULL"} {
          set problem "the output of [$inst getName] is not connected"
        }
      }
      macro {
        set inst [$object getInst]
        set pin [[$object getMTerm] getName]
        regexp {\[(\d+)\]} $pin -> chain
        lappend segments [list [llength $flops] [$inst getName] [[$inst getMaster] getName] $chain]
        set output [$inst findITerm "scan_out\[$chain\]"]
        if {$output == "NULL" || [$output getNet] == "NULL"} {
          set problem "scan_out\[$chain\] of [$inst getName] is not connected"
          break
        }
        set net [$output getNet]
      }
    }
    if {[llength $flops] > $limit} {
      set problem "the chain loops"
    }
  }
  if {$net == "NULL" && $problem == "" && $end == ""} {
    set problem "the chain stops on an unconnected pin"
  }

  # One clock per chain, and no synchronizer first stage at its end
  if {$problem == "" && [dict size $clocks] > 1} {
    set problem "the chain mixes clocks ([join [lmap {clock count} $clocks {expr {"$count on $clock"}}] {, }])"
  }
  if {$problem == "" && $last == "flop"
      && [regexp {(^|[./])stage1(\\?\[\d+\\?\])?(\$|_reg|$)} [lindex $flops end]]} {
    set problem "the chain ends on a synchronizer's first stage, [lindex $flops end]"
  }
  if {$problem != ""} {
    incr failures
    puts $report "chain $index broken [llength $flops] $inversions {$problem}"
    utl::warn FLW 921 "Scan chain $index: $problem, after [llength $flops] flops."
  } else {
    puts $report "chain $index $end [llength $flops] $inversions"
    utl::info FLW 922 "Scan chain $index: [llength $flops] flops on [join [dict keys $clocks] {, }] and\
      [llength $segments] partition chains to $end, [expr {$inversions % 2 ? "inverting" : "not inverting"}]."
  }
  foreach segment $segments {
    puts $report "segment $index $segment"
  }
  foreach flop $flops {
    puts $report "flop $index $flop"
  }
}
close $report
