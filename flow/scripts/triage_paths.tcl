# Setup triage of a top database at the slow corner

set root [file normalize [file join [file dirname [info script]] .. ..]]
set work $::env(DSE_WORK)
set stage $::env(DSE_STAGE)
set out $::env(DSE_TRIAGE_OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
set libs $platform/lib/NLDM
set results $work/results/asap7

# Read the top with the partitions' slow views
foreach vt {L R SL} {
  foreach lib [glob $libs/asap7sc7p5t_*_${vt}VT_SS_nldm_*.lib*] {
    if {![string match *FAKE* $lib] && ![string match *_250407* $lib]} {
      read_liberty $lib
    }
  }
}
read_liberty $libs/fakeram_256x64.lib
foreach part {dse_lane dse_rebuild} {
  read_liberty $results/$part/base/${part}_slow.lib
}
read_db $results/dse_top/base/$stage.odb
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# Read sign-off's constraints, with the tree built from the clock tree step on
unset -nocomplain ::env(DSE_IMPLEMENTATION)
set built [expr {[string index $stage 0] >= 4}]
if {$built} {
  set ::clock_tree_built 1
}
read_sdc $root/flow/constraints/dse_top_func.sdc
if {$built} {
  set_propagated_clock [all_clocks]
}
if {[string index $stage 0] >= 5} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
file mkdir $out
report_wns
report_tns

# List each failing endpoint with its startpoint, and count them by unit
# A later path search frees these paths, so they are read here only.
set paths [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max 0]
set groups [dict create]
set file [open $out/endpoints.txt w]
foreach path $paths {
  set from [get_full_name [get_property $path startpoint]]
  set to [get_full_name [get_property $path endpoint]]
  puts $file "[get_property $path slack] $from $to"
  dict incr groups "[lindex [split $from ./] 0] -> [lindex [split $to ./] 0]"
}
close $file
puts "Failing endpoints by unit: [llength $paths]"
foreach {group count} [lsort -stride 2 -index 1 -integer -decreasing $groups] {
  puts [format "%6d  %s" $count $group]
}

# Write the worst paths with the place and cell of each pin
proc ::write_path {path file} {
  puts $file "slack [get_property $path slack] from [get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set place ""
    if {![catch {sta::sta_to_db_pin $pin} db_pin] && $db_pin != "NULL"} {
      set inst [$db_pin getInst]
      lassign [$inst getLocation] x y
      set place [format "%.1f,%.1f %s" [expr {$x / 1000.0}] [expr {$y / 1000.0}] [[$inst getMaster] getName]]
    }
    puts $file [format "%9.1f  %-60s %s" [expr {[get_property $point arrival] * 1e12}] [get_full_name $pin] $place]
  }
}
set file [open $out/worst.txt w]
::write_path [lindex [find_timing_paths -path_delay max -from [get_ports result_tready]] 0] $file
::write_path [lindex [find_timing_paths -path_delay max -to [get_ports result_t*]] 0] $file
::write_path [lindex [find_timing_paths -path_delay max] 0] $file
close $file
puts "Wrote $out"
