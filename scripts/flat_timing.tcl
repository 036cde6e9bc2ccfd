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
puts "  $unannotated drivers without parasitics, $partial with part of their net missing"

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
set groups [dict create]
foreach pin [sta::all_registers -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival == "" || $arrival == "INF" || $arrival == "-INF"} {
    continue
  }
  set group $::env(DSE_FLAT_TOP)
  regexp {^([^/]+)/} [get_full_name $pin] -> group
  dict lappend groups $group $arrival
}
set latency [open $report_dir/clock_latency.rpt w]
set header [format "%-12s %9s %9s %9s %9s" group registers min mean max]
puts $latency $header
puts "  clock $header"
dict for {group values} $groups {
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  set line [format "%-12s %9d %9.1f %9.1f %9.1f" $group [llength $values] \
    [tcl::mathfunc::min {*}$values] [expr {$total / [llength $values]}] [tcl::mathfunc::max {*}$values]]
  puts $latency $line
  puts "  clock $line"
}
close $latency
