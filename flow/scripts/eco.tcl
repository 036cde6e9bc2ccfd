# Timing and electrical ECO on a routed level
#
# The flow repairs at global route against estimated wires. In the lane of
# run 12, 14 loads of one buffer still read 323.8 ps of slew at FF against
# the 320 ps limit. This stage reads the routed database with
# its extracted parasitics at both corners, repairs slew, capacitance, hold
# and setup with the flow's margins, legalizes the new and resized cells
# among the fillers, and routes again every net whose pins changed or
# moved. It writes 6_1_fill.odb of its own flow variant, from which the
# flow's final report and GDS steps run as usual.
#
# Not part of the flow: in both trials the router took the whole level up
# again instead of the changed nets (run 15: the top of run 14 with 510,275
# violations at a fifth of the first pass, the lane of run 12 with 343,773 at
# three tenths), which costs a full detailed route. The levels take their
# repairs before routing instead. Run by hand with DSE_WORK, DSE_LEVEL,
# DSE_ECO_FROM, DSE_ECO_TO, DSE_ECO_THREADS, DSE_ECO_REPORT, DSE_SDC_FILE,
# DONT_USE_CELLS and the flow's four repair margins in the environment.

set work $::env(DSE_WORK)
set level $::env(DSE_LEVEL)
set from $::env(DSE_ECO_FROM)
set to $::env(DSE_ECO_TO)
set results $work/results/asap7/$level
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(DSE_ECO_THREADS)

# Libraries at both corners, the partitions' views and the SRAM model
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_{L,R,SL}VT_${tag}_nldm_2*.lib*] {
    if {![string match *_250407* $lib]} {
      read_liberty -corner $corner $lib
    }
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x64.lib
  if {$level == "dse_top"} {
    foreach part {dse_lane dse_rebuild} {
      read_liberty -corner $corner $work/results/asap7/$part/base/${part}_${corner}.lib
    }
  }
}
read_db $results/$from/6_1_fill.odb
set block [ord::get_db_block]
source $platform/setRC.tcl

# The flow's constraints, with the tree built
set ::env(DSE_IMPLEMENTATION) 1
set ::clock_tree_built 1
read_sdc $::env(DSE_SDC_FILE)
set_propagated_clock [all_clocks]

# Parasitics extracted from the routed database, as the final report does
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
file mkdir $results/$to
write_spef $results/$to/eco_start.spef
foreach corner {slow fast} {
  read_spef -corner $corner $results/$to/eco_start.spef
}
set dont_use {}
foreach pattern $::env(DONT_USE_CELLS) {
  lappend dont_use {*}[get_lib_cells $pattern]
}
set_dont_use $dont_use

proc ::eco_report {label} {
  set slew [sta::max_slew_violation_count]
  set cap [sta::max_capacitance_violation_count]
  utl::info FLW 951 "$label: setup WNS [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps,\
    hold WNS [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps, $slew slew and $cap capacitance violations."
}
::eco_report "Before the ECO"

# Each net's pins and their places, to find what the ECO changes
proc ::net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set items {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend items "[$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation] [[$inst getMaster] getName]"
    }
    dict set pins [$net getName] [lsort $items]
  }
  return $pins
}
set before [::net_pins $block]

# Repair with the flow's margins
remove_fillers
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_pin_swap
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement

# Route again every net whose pins changed or moved
set after [::net_pins $block]
set changed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || ([dict exists $before $name] && [dict get $before $name] == [dict get $after $name])} {
    continue
  }
  set wire [$net getWire]
  if {$wire != "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr changed
}
utl::info FLW 952 "Routing $changed changed nets again."
global_route -end_incremental
set_routing_layers -signal M2-[expr {$level == "dse_top" ? "M7" : "M6"}]
detailed_route -droute_end_iter 20 \
  -output_drc $::env(DSE_ECO_REPORT) -verbose 1

# Fill and supplies as the flow leaves them
set fillers {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match FILLER*_ASAP7_75t_* [$master getName]]} {
      lappend fillers [$master getName]
    }
  }
}
filler_placement $fillers
global_connect
estimate_parasitics -global_routing
::eco_report "After the ECO, with estimated wires on the changed nets"

write_db $results/$to/6_1_fill.odb
foreach sdc {5_route.sdc 6_1_fill.sdc} {
  file copy -force $results/$from/$sdc $results/$to/$sdc
}
