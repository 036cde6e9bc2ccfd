# Placement timing report at the slow corner

set root [file normalize [file join [file dirname [info script]] .. ..]]
set level $::env(DSE_LEVEL)
set stage [expr {[info exists ::env(DSE_STAGE)] ? $::env(DSE_STAGE) : "3_place"}]
set mode [expr {[info exists ::env(DSE_MODE)] ? $::env(DSE_MODE) : "func"}]
set work [expr {[info exists ::env(DSE_WORK)] ? $::env(DSE_WORK) : "$root/build/flow"}]
set results [file join $work results asap7 $level base]
set reports [file join $work reports asap7 $level base]
set platform $::env(FLOW_HOME)/platforms/asap7
set libs $platform/lib/NLDM

# Read the design with the slow corner only
foreach vt {L R SL} {
  foreach lib [glob $libs/asap7sc7p5t_*_${vt}VT_SS_nldm_*.lib*] {
    if {![string match *FAKE* $lib] && ![string match *_250407* $lib]} {
      read_liberty $lib
    }
  }
}
read_liberty $libs/fakeram_256x64.lib
foreach view [glob -nocomplain $results/../../*/base/*_slow.lib] {
  if {[string match */$level/* $view]} {
    continue
  }
  read_liberty $view
}
read_db $results/$stage.odb
source $platform/setRC.tcl

# Read the mode's constraints
# Functional mode holds scan off here, as sign-off holds it.
unset -nocomplain ::env(DSE_IMPLEMENTATION)
read_sdc $root/flow/constraints/${level}_${mode}.sdc
estimate_parasitics -placement

# Report slack, the worst paths and the electrical checks
set out $reports/place_timing_${mode}.rpt
set file [open $out w]
puts $file "level $level stage $stage mode $mode corner slow"
puts $file "setup WNS [sta::format_time [sta::worst_slack_cmd max] 1] ps"
puts $file "setup TNS [sta::format_time [sta::total_negative_slack_cmd max] 1] ps"
puts $file "hold WNS [sta::format_time [sta::worst_slack_cmd min] 1] ps"

# Count cells by threshold voltage, taps and fill included
set vt_counts [dict create SLVT 0 LVT 0 RVT 0 other 0]
set total 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  incr total
  switch -glob $master {
    *_ASAP7_75t_SL { dict incr vt_counts SLVT }
    *_ASAP7_75t_L { dict incr vt_counts LVT }
    *_ASAP7_75t_R { dict incr vt_counts RVT }
    default { dict incr vt_counts other }
  }
}
puts $file "cells $total"
dict for {vt count} $vt_counts {
  puts $file [format "%s %d (%.1f%%)" $vt $count [expr {100.0 * $count / max($total, 1)}]]
}
close $file
puts "== $level $mode"
report_wns
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end >> $out
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format short >> $out
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $out
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $out
check_setup -verbose >> $out
puts "Wrote $out"
