# Core clock balance

set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set delay_cell $::env(DSE_CLOCK_DELAY_BUFFER)
set step $::env(DSE_CLOCK_DELAY_STEP)
set corner $::env(DSE_CLOCK_CORNER)

# Mean clock arrival of a rising edge at a pin in ps, midway between early and late
proc ::clock_mean_ps {name corner} {
  set vertex [lindex [[get_pins $name] vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> tag_corner clock] && \
          $tag_corner eq $corner && $clock eq "clk_core"} {
        lappend times [$path arrival]
      }
    }
    $paths finish
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2 * 1e12}]
}

# Head of the branch that clocks an instance
# Walks up the tree through buffers and clock gates to the tap buffer or
# the head of the partition line placed by the trunk step.
proc ::clock_head {inst} {
  while {$inst ne ""} {
    set name [$inst getName]
    if {[regexp {^clock_.*_(registers|gates|head)$} $name] && $name ne "clock_registers_head"} {
      return $inst
    }
    set input "NULL"
    foreach pin {A CLK clk_core} {
      if {$input == "NULL"} {
        set input [$inst findITerm $pin]
      }
    }
    if {$input == "NULL" || [$input getNet] == "NULL"} {
      return ""
    }
    set net [$input getNet]
    set inst ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
      }
    }
  }
  return ""
}

# Latency that each partition's view records for its own registers
proc ::view_latency {master corner} {
  foreach lef $::env(ADDITIONAL_LEFS) {
    if {[file tail $lef] eq "$master.lef"} {
      set channel [open [file dirname $lef]/${master}_$corner.latency]
      set latency [string trim [read $channel]]
      close $channel
      return $latency
    }
  }
  error "no recorded latency for $master"
}

# Arrival of every branch: its registers' mean, or a partition's pin plus
# the partition's own latency
proc ::branch_arrivals {block corner} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  set found [dict create]
  foreach pin [all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set head [::clock_head $inst]
    if {$head ne ""} {
      dict lappend found [$head getName] [::clock_mean_ps [get_full_name $pin] $corner]
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst findITerm clk_core] != "NULL"} {
      set head [::clock_head $inst]
      set arrival [::clock_mean_ps [$inst getName]/clk_core $corner]
      dict lappend found [$head getName] [expr {$arrival + [::view_latency [[$inst getMaster] getName] $corner]}]
    }
  }
  return [dict map {name values} $found {expr {[tcl::mathop::+ {*}$values] / double([llength $values])}}]
}

proc ::padding_count {padding name} {
  return [expr {[dict exists $padding $name] ? [llength [dict get $padding $name]] : 0}]
}

# Put COUNT delay buffers ahead of a head, or take them off
proc ::pad {block padding name count cell} {
  set head [$block findInst $name]
  lassign [$head getLocation] x y
  set dbu [$block getDbUnitsPerMicron]
  set chain [expr {[dict exists $padding $name] ? [dict get $padding $name] : {}}]
  for {set index 0} {$index < $count} {incr index} {
    set buffer_name ${name}_delay_[llength $chain]
    insert_buffer -buffer_cell $cell -net [get_nets [[[$head findITerm A] getNet] getName]] \
      -load_pins [get_pins $name/A] -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name $buffer_name -net_name ${buffer_name}_out
    # The tool may number the new instance, so take it from the net
    set net [[$head findITerm A] getNet]
    $net setSigType CLOCK
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        [$iterm getInst] rename $buffer_name
      }
    }
    lappend chain $buffer_name
  }
  if {$count < 0 && [llength $chain]} {
    set drop [lrange $chain end-[expr {min(-$count, [llength $chain]) - 1}] end]
    remove_buffers {*}$drop
    set chain [lrange $chain 0 end-[llength $drop]]
  }
  dict set padding $name $chain
  return $padding
}

# Mean delay of the delay buffers placed so far
proc ::delay_step {padding corner step} {
  set delays {}
  dict for {name chain} $padding {
    foreach buffer $chain {
      lappend delays [expr {[::clock_mean_ps $buffer/Y $corner] - [::clock_mean_ps $buffer/A $corner]}]
    }
  }
  return [expr {[llength $delays] ? [tcl::mathop::+ {*}$delays] / [llength $delays] : $step}]
}

# Partition lines may lead the registers
# A line is mostly wire, whose delay does not shrink at the fast corner as
# the cells of the register branches do, so a line balanced at the slow
# corner comes late at the fast one. DSE_CLOCK_PARTITION_LEAD ps of lead at
# the slow corner shares that error between the corners.
set lead [expr {[info exists ::env(DSE_CLOCK_PARTITION_LEAD)] ? $::env(DSE_CLOCK_PARTITION_LEAD) : 0}]

# Find the common target
# Nothing can be earlier than the slowest branch, which is normally a far
# partition's pin plus that partition's own latency.
set arrivals [::branch_arrivals $block $corner]
set target 0.0
dict for {name arrival} $arrivals {
  set target [expr {max($target, [regexp {_head$} $name] ? $arrival + $lead : $arrival)}]
}
if {[info exists ::env(DSE_CLOCK_TARGET)]} {
  set target [expr {max($target, $::env(DSE_CLOCK_TARGET))}]
}
utl::info FLW 941 "Clock target at $corner: [format %.1f $target] ps, partitions [format %.1f $lead] ps ahead."

# Pad the register trunk for the latest tap
set padding [dict create]
set taps [dict filter $arrivals script {name arrival} {regexp {_(registers|gates)$} $name}]
set count [expr {int(round(($target - [tcl::mathfunc::max {*}[dict values $taps]]) / $step))}]
set padding [::pad $block $padding clock_registers_head $count $delay_cell]
set arrivals [::branch_arrivals $block $corner]
set step [::delay_step $padding $corner $step]

# Pad every tap and partition line, then correct from the measured figures
for {set pass 1} {$pass <= 3} {incr pass} {
  set changed 0
  dict for {name arrival} $arrivals {
    set goal [expr {[regexp {_head$} $name] ? $target - $lead : $target}]
    set count [expr {int(round(($goal - $arrival) / $step))}]
    if {$count > 0 || ($count < 0 && [::padding_count $padding $name] > 0)} {
      set padding [::pad $block $padding $name $count $delay_cell]
      incr changed
    }
  }
  if {!$changed} {
    break
  }
  set arrivals [::branch_arrivals $block $corner]
  set step [::delay_step $padding $corner $step]
}
detailed_placement
set arrivals [::branch_arrivals $block $corner]

# Report each branch against the target
set total 0
dict for {name chain} $padding {
  incr total [llength $chain]
}
dict for {name arrival} [lsort -stride 2 -index 0 $arrivals] {
  utl::info FLW 942 [format "%-40s %7.1f ps, %+6.1f from the target, %d delay buffers" $name $arrival \
    [expr {$arrival - $target}] [::padding_count $padding $name]]
}
utl::info FLW 943 "Clock balance: [::padding_count $padding clock_registers_head] delay buffers on the register trunk, $total in all, [format %.1f $step] ps each."
