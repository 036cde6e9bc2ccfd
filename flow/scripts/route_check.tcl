# Global route check of the placed top

set root [file normalize [file join [file dirname [info script]] .. ..]]
set work [expr {[info exists ::env(DSE_WORK)] ? $::env(DSE_WORK) : "$root/build/flow"}]
set results $work/results/asap7/dse_top/base
set reports $work/reports/asap7/dse_top/base
set platform $::env(FLOW_HOME)/platforms/asap7

# Read the placed top with the slow views
foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_{L,R,SL}VT_SS_nldm_2*.lib*] {
  if {![string match *_250407* $lib]} {
    read_liberty $lib
  }
}
foreach part {dse_lane dse_rebuild} {
  read_liberty $work/results/asap7/$part/base/${part}_slow.lib
}
read_db $results/3_place.odb
source $platform/setRC.tcl

# Route on the flow's layers and adjustment
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
puts "route_check: global route of [llength [[ord::get_db_block] getNets]] nets"
file delete -force $reports/top_grt_congestion.rpt
utl::teeStringBegin
global_route -congestion_report_file $reports/top_grt_congestion.rpt -allow_congestion -verbose
set log [utl::teeStringEnd]
write_db $results/5_1_grt_check.odb
write_guides $results/5_1_grt_check.guide

# Read the total overflow from the router's final report
if {![regexp {Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $log -> horizontal vertical overflow]} {
  utl::error FLW 941 "The global router's congestion report has no total line"
}
puts "route_check: overflow $overflow (horizontal $horizontal, vertical $vertical)"

# Count congestion markers in the spine and the strip
set outline [open $root/flow/floorplan/outline.yaml]
set text [read $outline]
close $outline
regexp {spine: \[([\d.]+), ([\d.]+)\]} $text -> spine_low spine_high
regexp {strip: \[([\d.]+), ([\d.]+)\]} $text -> strip_low strip_high
regexp {notch: \[([\d.]+), ([\d.]+)\]} $text -> notch_x notch_y
set counts [dict create spine 0 strip 0 elsewhere 0]
# The router writes markers only where it left congestion.
set markers [open [expr {[file exists $reports/top_grt_congestion.rpt] ? "$reports/top_grt_congestion.rpt" : "/dev/null"}]]
while {[gets $markers line] >= 0} {
  if {![regexp {\(\s*([-\d.]+),\s*([-\d.]+)\s*\)} $line -> x y]} {
    continue
  }
  if {$y >= $spine_low && $y <= $spine_high && $x <= $notch_x} {
    dict incr counts spine
  } elseif {$y >= $strip_low && $y <= $strip_high && $x >= $notch_x} {
    dict incr counts strip
  } else {
    dict incr counts elsewhere
  }
}
close $markers
puts "route_check: congestion markers, spine [dict get $counts spine],\
  strip [dict get $counts strip], elsewhere [dict get $counts elsewhere]"

# Draw the congestion map from the route guides
set die [[ord::get_db_block] getDieArea]
exec python3 $root/flow/scripts/congestion_map.py $results/5_1_grt_check.guide \
  $reports/top_grt_congestion.png [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]] >@ stdout
