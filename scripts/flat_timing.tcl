# Flat timing session across the hierarchy

set corner $::env(DSE_FLAT_CORNER)
set mode $::env(DSE_FLAT_MODE)
set report_dir $::env(DSE_FLAT_REPORTS)
file mkdir $report_dir
puts "Flat timing of $::env(DSE_FLAT_TOP), corner $corner, mode $mode"

# Libraries of the corner
foreach library $::env(DSE_FLAT_LIBS) {
  read_liberty $library
}

# Every level's netlist, partitions as modules rather than abstracts
foreach netlist $::env(DSE_FLAT_NETLISTS) {
  puts "  netlist $netlist"
  read_verilog $netlist
}
link_design $::env(DSE_FLAT_TOP)

# Parasitics, each partition copy under its instance
set annotated 0
foreach {instance spef} $::env(DSE_FLAT_SPEF) {
  if {$instance == "-"} {
    puts "  parasitics $spef"
    read_spef $spef
  } else {
    puts "  parasitics $spef for $instance"
    read_spef -path $instance $spef
  }
  incr annotated
}
if {$annotated == 0} {
  puts "  no parasitics: wire delays are left out"
}

# Count drivers that the SPEF files leave out, for example a partition copy
# whose -path did not match or a boundary net missing from the top's SPEF
report_parasitic_annotation -report_unannotated > $report_dir/annotation.rpt
set annotation [read [set handle [open $report_dir/annotation.rpt]]]
close $handle
set unannotated 0
set partial 0
regexp {Found (\d+) unannotated drivers} $annotation -> unannotated
regexp {Found (\d+) partially unannotated drivers} $annotation -> partial

# Leave out drivers that load nothing
# The tree builder's dummy loads (clkload*) have an open output, which has
# no net to annotate and no delay to carry.
set section ""
set loadless 0
foreach line [split $annotation "\n"] {
  if {[regexp {Found \d+ unannotated drivers} $line]} {
    set section unannotated
    continue
  }
  if {[regexp {^Found } $line]} {
    set section ""
    continue
  }
  set name [string trim $line]
  if {$section != "unannotated" || $name == ""} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin == ""} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net == "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
    incr loadless
  }
}
set unannotated [expr {$unannotated - $loadless}]
puts "  $unannotated drivers without parasitics, $partial with part of their net missing, $loadless with no load left out"

# Constraints of the mode
# The flow's own variable would free scan_enable in the functional mode.
if {[info exists ::env(DSE_SCAN_FREE)]} {
  unset ::env(DSE_SCAN_FREE)
}
set ::clock_tree_built $::env(DSE_FLAT_TREE_BUILT)
foreach sdc $::env(DSE_FLAT_SDC) {
  puts "  constraints $sdc"
  source $sdc
}
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Clock gates held open
# OpenSTA takes a clock gate's output for a constant while its SE pin is held
# at 1, so in shift mode every register behind a gate would go untimed. The
# case analysis on scan_enable therefore moves from the port to the scan
# flops' SE pins. The gates' own checks on SE are dropped, because the enable
# does not change while the chains shift.
proc ::flat_held_gate_pins {gates} {
  set held {}
  foreach gate $gates {
    foreach name {SE ENA} {
      set pin [get_pins -quiet [get_full_name $gate]/$name]
      if {$pin != "" && [sta::pin_sim_logic_value $pin] == "1"} {
        lappend held $pin
      }
    }
  }
  return $held
}
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
set held [::flat_held_gate_pins $gates]
set scan_enable [get_ports -quiet scan_enable]
if {[llength $held] > 0 && $scan_enable != "" && [sta::pin_case_logic_value [sta::get_port_pin $scan_enable]] == "1"} {
  set scan_flops [get_cells -hierarchical -quiet -filter "ref_name =~ SDF*"]
  set flop_enables [get_pins -quiet -of_objects $scan_flops -filter "direction == input && lib_pin_name == SE"]
  set gate_enables [get_pins -quiet -of_objects $gates -filter "direction == input && lib_pin_name == SE"]
  unset_case_analysis $scan_enable
  set_case_analysis 1 $flop_enables
  set_false_path -to $gate_enables
  set held_after [::flat_held_gate_pins $gates]
  puts "  [llength $held] clock gate pins held at 1, scan_enable moved to [llength $flop_enables] scan flops,\
 [llength $held_after] gate pins still held"
}

# The SRAM Liberty is typical only. The partitions' own constraints derate its
# arcs by 10%, which the top's constraints cannot, as they see abstracts.
set srams [get_lib_cells -quiet */fakeram_256x64]
if {[llength $srams] > 0} {
  set_timing_derate -early -cell_delay 0.90 $srams
  set_timing_derate -late -cell_delay 1.10 $srams
}

# Constraint health
report_check_types -violators > $report_dir/violators.rpt
check_setup -verbose > $report_dir/check_setup.rpt

# Worst paths and totals
report_checks -path_delay max -group_path_count 20 -fields {slew cap input_pins fanout} -digits 1 \
  > $report_dir/setup.rpt
report_checks -path_delay min -group_path_count 20 -fields {slew cap input_pins fanout} -digits 1 \
  > $report_dir/hold.rpt
report_checks -path_delay max -through [get_pins -hierarchical -quiet u_*/*] -group_path_count 10 -digits 1 \
  > $report_dir/setup_partition_ports.rpt
report_checks -path_delay min -through [get_pins -hierarchical -quiet u_*/*] -group_path_count 10 -digits 1 \
  > $report_dir/hold_partition_ports.rpt

# Slack in the Liberty's time unit
proc ::flat_slack {value} {
  return [sta::format_time $value 1]
}
set setup_wns [::flat_slack [sta::worst_slack_cmd max]]
set hold_wns [::flat_slack [sta::worst_slack_cmd min]]
set setup_tns [::flat_slack [sta::total_negative_slack_cmd max]]
set hold_tns [::flat_slack [sta::total_negative_slack_cmd min]]
set setup_failing [sta::endpoint_violation_count max]
set hold_failing [sta::endpoint_violation_count min]

set summary [open $report_dir/summary.txt w]
puts $summary "$corner $mode $annotated $unannotated $partial $setup_wns $setup_tns $setup_failing $hold_wns $hold_tns $hold_failing"
close $summary
puts "  setup: worst $setup_wns ps, total $setup_tns ps, $setup_failing endpoints failing"
puts "  hold:  worst $hold_wns ps, total $hold_tns ps, $hold_failing endpoints failing"

# Clock arrival at the registers of each level
# Sign-off sees only a level's own registers, so only this flat session can
# compare the top's tree with the partitions' trees behind their clock pins.
# Before the tree is built the arrivals follow unbuffered clock nets and mean
# nothing, so both tables are left out.

# Keep only the paths that carry a clock
proc ::flat_clock_arrival {pin} {
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[string match "*(clock *" [$path tag]] && ($latest == "" || [$path arrival] > $latest)} {
      set latest [$path arrival]
    }
  }
  $paths finish
  return $latest
}

# Format min, mean and max of a list of arrivals
proc ::flat_spread {values} {
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  return [format "%9.1f %9.1f %9.1f" [tcl::mathfunc::min {*}$values] [expr {$total / [llength $values]}] \
    [tcl::mathfunc::max {*}$values]]
}

if {!$::clock_tree_built} {
  puts "  clock arrival by level left out: the clocks are ideal before the tree is built"
  puts "  port register skew left out: the clocks are ideal before the tree is built"
} else {
  # Find level, clock and arrival of each register
  set top_name $::env(DSE_FLAT_TOP)
  set top_instance [sta::top_instance]
  set registers [dict create]
  foreach pin [sta::all_registers -clock_pins] {
    set register [$pin instance]
    set instance $register
    while {[$instance parent] != $top_instance} {
      set instance [$instance parent]
    }
    set level $top_name
    if {[get_property $instance is_hierarchical]} {
      set level [get_full_name $instance]
    }
    set arrival [::flat_clock_arrival $pin]
    if {$arrival != ""} {
      set arrival [sta::format_time $arrival 1]
    }
    set clocks [lsort [lmap clock [get_property $pin clocks] {get_name $clock}]]
    dict set registers [get_full_name $register] [list $level [join $clocks +] $arrival]
  }

  # Write the arrival table over every register
  set groups [dict create]
  dict for {name entry} $registers {
    lassign $entry level clock arrival
    if {$arrival != ""} {
      dict lappend groups $level $arrival
    }
  }
  set latency [open $report_dir/clock_latency.rpt w]
  set header [format "%-12s %9s %9s %9s %9s" group registers min mean max]
  puts $latency $header
  puts "  clock $header"
  dict for {group values} $groups {
    set line [format "%-12s %9d %s" $group [llength $values] [::flat_spread $values]]
    puts $latency $line
    puts "  clock $line"
  }
  close $latency

  # Port registers of each level
  # Clock, reset and scan control pins are left out, because they reach nearly
  # every register of a level. get_fanout and get_fanin do not trace through
  # constants, so tied pins and pins under case analysis drop out by themselves.
  set left_out {clk* rst* scan_enable scan_mode test_mode}
  set boundaries [list $top_name [get_ports *]]
  foreach instance [get_cells *] {
    if {[get_property $instance is_hierarchical]} {
      lappend boundaries [get_full_name $instance] [get_pins -of_objects $instance]
    }
  }
  set data_pins [dict create]
  foreach pin [sta::all_registers -data_pins] {
    dict set data_pins [get_full_name $pin] 1
  }

  set port_registers [dict create]
  foreach {level pins} $boundaries {
    set inputs {}
    set outputs {}
    foreach pin $pins {
      set name [get_name $pin]
      set kept 1
      foreach pattern $left_out {
        if {[string match $pattern $name]} {
          set kept 0
        }
      }
      if {$kept && [get_property $pin direction] == "input"} {
        lappend inputs $pin
      } elseif {$kept && [get_property $pin direction] == "output"} {
        lappend outputs $pin
      }
    }

    # Trace the inputs to register data pins and the outputs back to registers
    set found [dict create]
    if {$inputs != ""} {
      foreach pin [get_fanout -from $inputs -flat -endpoints_only] {
        if {[dict exists $data_pins [get_full_name $pin]]} {
          dict set found [get_full_name [$pin instance]] 1
        }
      }
    }
    if {$outputs != ""} {
      foreach pin [get_fanin -to $outputs -flat -startpoints_only] {
        if {![get_property $pin is_port]} {
          dict set found [get_full_name [$pin instance]] 1
        }
      }
    }

    # Keep the level's own registers
    set unclocked 0
    foreach name [dict keys $found] {
      if {![dict exists $registers $name]} {
        continue
      }
      lassign [dict get $registers $name] register_level clock arrival
      if {$register_level != $level} {
        continue
      }
      if {$arrival == ""} {
        incr unclocked
      } else {
        dict lappend port_registers [list $level $clock] $arrival
      }
    }
    puts "  $level: [llength $inputs] inputs and [llength $outputs] outputs traced"
    if {$unclocked > 0} {
      puts "  $level: $unclocked port registers have no clock arrival and are left out"
    }
  }

  # Write the port register table
  # A clock of a level whose registers include no port register gets a row
  # with a count of 0, for the wrapper to reject.
  set clocks_of [dict create]
  dict for {name entry} $registers {
    lassign $entry level clock arrival
    if {$arrival != ""} {
      dict set clocks_of $level $clock 1
    }
  }
  set table [open $report_dir/port_registers.rpt w]
  set header [format "%-12s %-9s %9s %9s %9s %9s %9s" group clock registers min mean max skew]
  puts $table $header
  puts "  port $header"
  foreach {level pins} $boundaries {
    if {![dict exists $clocks_of $level]} {
      continue
    }
    foreach clock [lsort [dict keys [dict get $clocks_of $level]]] {
      set key [list $level $clock]
      if {[dict exists $port_registers $key]} {
        set values [dict get $port_registers $key]
        set skew [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
        set line [format "%-12s %-9s %9d %s %9.1f" $level $clock [llength $values] [::flat_spread $values] $skew]
      } else {
        set line [format "%-12s %-9s %9d %9s %9s %9s %9s" $level $clock 0 - - - -]
      }
      puts $table $line
      puts "  port $line"
    }
  }
  close $table
}
