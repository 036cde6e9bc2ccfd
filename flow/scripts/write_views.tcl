# Partition timing view and abstract, one corner a session

set root [file normalize [file join [file dirname [info script]] .. ..]]
set level $::env(DSE_LEVEL)
set corner $::env(DSE_CORNER)
set stage [expr {[info exists ::env(DSE_STAGE)] ? $::env(DSE_STAGE) : "3_place"}]
set work [expr {[info exists ::env(DSE_WORK)] ? $::env(DSE_WORK) : "$root/build/flow"}]
set variant [expr {[info exists ::env(DSE_VARIANT)] ? $::env(DSE_VARIANT) : "base"}]
set results $work/results/asap7/$level/$variant
set platform $::env(FLOW_HOME)/platforms/asap7
set tag [dict get {slow SS fast FF typical TT} $corner]

# Read this corner's cells and the SRAM model
foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_{L,R,SL}VT_${tag}_nldm_2*.lib*] {
  if {![string match *_250407* $lib]} {
    read_liberty $lib
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
if {$level == "dse_top"} {
  foreach part {dse_lane dse_rebuild} {
    read_liberty $work/results/asap7/$part/base/${part}_${corner}.lib
  }
}
read_db $results/$stage.odb
source $platform/setRC.tcl

# Read the functional constraints as sign-off does, with transitions only
# The view takes no driving cell, because write_timing_model would count the
# clock's driving cell into every arc.
unset -nocomplain ::env(DSE_IMPLEMENTATION)
set ::env(DSE_WRITE_VIEWS) 1
set ::clock_tree_built [expr {![string match {[123]_*} $stage]}]
read_sdc $root/flow/constraints/${level}_func.sdc
set_clock_latency -source 0 [all_clocks]

# Take the extracted parasitics of a routed stage
set spef $results/[string map {.odb {}} $stage].spef
if {[file exists $spef]} {
  read_spef $spef
  puts "write_views: read $spef"
} else {
  estimate_parasitics -placement
}
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Replace a file only when its text changes
# The top's synthesis depends on the partitions' views by date, so views
# written again from the same database must keep their dates, or a resumed
# make signoff would synthesize the top again.
proc keep_view {path} {
  set channel [open $path.new r]
  set text [read $channel]
  close $channel
  set same 0
  if {[file exists $path]} {
    set channel [open $path r]
    set same [expr {[read $channel] eq $text}]
    close $channel
  }
  if {$same} {
    file delete $path.new
    puts "write_views: $path unchanged"
  } else {
    file rename -force $path.new $path
    puts "write_views: wrote $path"
  }
}

# Record the mean register latency for the top's clock tree
set latency [mean_clock_arrival clk_core]
set channel [open $results/${level}_${corner}.latency.new w]
puts $channel [format %.1f $latency]
close $channel
keep_view $results/${level}_${corner}.latency
puts "write_views: mean register latency at $corner [format %.1f $latency] ps"

# Write the view, and the abstract once
write_timing_model -library_name $level $results/${level}_${corner}.lib.new
keep_view $results/${level}_${corner}.lib
if {$corner == "slow"} {
  # The bloated abstract covers the whole block on every used layer, its
  # edge pins too, and the top's pin access then found no access point
  # (DRT-0073), so the abstract keeps the layout's own shapes.
  write_abstract_lef $results/$level.lef.new
  keep_view $results/$level.lef
}
