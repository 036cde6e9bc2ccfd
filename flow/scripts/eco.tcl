# Timing ECO of the top with sign-off's constraints, before or after routing
#
# The flow repairs hold and setup with the implementation constraints, which
# leave scan_enable free and shorten the partitions' arcs at FF. This stage
# times the database with sign-off's functional constraints at SS and FF and
# repairs what is still short: hold by delay cells, setup by sizing and
# buffering, and clock buffers whose far pins are slow, each with a margin.
# Every cell that the repair neither adds nor resizes stays locked, so that
# legalization moves only the new and resized cells.
#
# DSE_ECO_STAGE = grt (the flow's stage): on the globally routed database,
# with wires estimated from the global route; the changed nets are routed
# globally again and the database is written back for detailed routing.
# DSE_ECO_STAGE = route: on the routed and filled database, with parasitics
# extracted from its wires; the changed nets lose their wires and are routed
# again. The detailed router then works through the whole level however few
# nets changed (a trial on the rebuild partition with 101 changed nets read
# 284,434 violations at three tenths of its first pass, after 14 minutes of
# pin access; on the top of run 29, with 6 changed nets for 3 slew buffers,
# 168,996 violations at a tenth of the first pass, after 15 minutes of pin
# access on 8 threads), so the flow runs the stage at global route, where it
# costs minutes.
#
# Environment: DSE_WORK, DSE_LEVEL, DSE_ECO_STAGE, DSE_ECO_PART, DSE_ECO_FROM and
# DSE_ECO_TO (databases), DSE_ECO_THREADS, DSE_ECO_REPORT (folder),
# DSE_ECO_HOLD_MARGIN and DSE_ECO_SETUP_MARGIN (ps), DSE_ECO_CLOCK_SLEW (ps
# at SS, optional), DSE_ECO_DATA_SLEW (ps at SS, optional, timing part),
# DSE_ECO_MAX_WIRE_LENGTH (um, optional, timing part),
# DSE_ECO_RESISTANCE_AWARE (1: layer assignment by resistance at global
# route), DETAILED_ROUTE_END_ITERATION (route stage),
# DONT_USE_CELLS, FLOW_HOME.

set root [file normalize [file join [file dirname [info script]] .. ..]]
set work $::env(DSE_WORK)
set level $::env(DSE_LEVEL)
set stage $::env(DSE_ECO_STAGE)
set from $::env(DSE_ECO_FROM)
set to $::env(DSE_ECO_TO)
set report $::env(DSE_ECO_REPORT)
set hold_margin $::env(DSE_ECO_HOLD_MARGIN)
set setup_margin $::env(DSE_ECO_SETUP_MARGIN)
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(DSE_ECO_THREADS)
file mkdir $report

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
read_db $from
set block [ord::get_db_block]
source $platform/setRC.tcl
# The platform gives M8 and M9 no resistance
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0

# Sign-off's functional constraints, with the tree built
unset -nocomplain ::env(DSE_IMPLEMENTATION)
set ::clock_tree_built 1
read_sdc $root/flow/constraints/${level}_func.sdc
set_propagated_clock [all_clocks]

set dont_use {}
foreach pattern $::env(DONT_USE_CELLS) {
  lappend dont_use {*}[get_lib_cells $pattern]
}
set_dont_use $dont_use

# Parasitics extracted from the routed wires, at both corners
proc ::eco_extract {spef} {
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}
# The flow's routing layers and adjustment (the platform's global route setup)
set top_layer [expr {$level == "dse_top" ? "M7" : "M6"}]
set_global_routing_layer_adjustment M2-$top_layer 0.25
set_routing_layers -clock M4-$top_layer
set_routing_layers -signal M2-$top_layer
if {$stage == "route"} {
  define_process_corner -ext_model_index 0 X
  ::eco_extract $report/eco_before.spef
} else {
  # The global router's state is not kept in the database, and the repair
  # needs it for the nets that it changes (EST-0104 otherwise), so the level
  # is routed globally again as the flow's step does.
  # The flow's global route assigns layers by resistance when
  # DSE_ECO_RESISTANCE_AWARE is 1, and so does this one, since detailed
  # routing takes the guides that the stage writes.
  set resistance_aware {}
  if {[info exists ::env(DSE_ECO_RESISTANCE_AWARE)] && $::env(DSE_ECO_RESISTANCE_AWARE) == 1} {
    set resistance_aware -resistance_aware
  }
  pin_access
  global_route -congestion_iterations 30 -congestion_report_file $report/congestion.rpt -verbose {*}$resistance_aware
  estimate_parasitics -global_routing
}

proc ::eco_count {delay} {
  return [llength [find_timing_paths -path_delay $delay -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0]]
}
proc ::eco_report {label} {
  set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
  utl::info FLW 951 "$label: setup WNS [format %.1f $setup] ps in [::eco_count max] endpoints,\
    hold WNS [format %.1f $hold] ps in [::eco_count min] endpoints"
  return [list $setup $hold]
}
lassign [::eco_report "Before the ECO, at stage $stage"] setup_before hold_before
report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 \
  -format end > $report/hold_before.rpt
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
  -format end > $report/setup_before.rpt

# Clock leaf nets whose far pins are slow at SS
# Sign-off holds clock pins to 60 ps of slew at TT. On the routed rebuild
# partition the registers' clock pins read 1.41 times slower at SS than at TT
# on average, less where the wire's own delay dominates. Each clock buffer
# that drives a pin slower than DSE_ECO_CLOCK_SLEW at SS takes a larger cell
# of its kind. Clock gates keep their size: in run 19 the stage sized four
# split gates of crossbar lane 3 from ICGx1 to ICGx3, which made their
# registers 137 ps earlier than station 3's and left 85 hold misses at FF.
# The clock cells are sized in a session of their own (DSE_ECO_PART = clock),
# ahead of the timing repair (timing): in one session with the sizing, the
# repair stopped with EST-0104 (inconsistent parasitics state).
set part $::env(DSE_ECO_PART)
set clock_upsize {}
if {$part == "clock" && [info exists ::env(DSE_ECO_CLOCK_SLEW)] && $::env(DSE_ECO_CLOCK_SLEW) != ""} {
  # Pin slews read in the libraries' unit, ps
  set limit $::env(DSE_ECO_CLOCK_SLEW)
  set larger {BUFx4f BUFx6f BUFx6f BUFx8 BUFx8 BUFx10 BUFx10 BUFx12f BUFx12f BUFx16f BUFx16f BUFx24}
  foreach net [$block getNets] {
    if {[$net getSigType] != "CLOCK"} {
      continue
    }
    set driver ""
    set worst 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        continue
      }
      set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      set slew [get_property [get_pins $name] slew_max]
      set worst [expr {max($worst, $slew)}]
    }
    if {$driver == "" || $worst <= $limit} {
      continue
    }
    set master [[$driver getMaster] getName]
    if {![regexp {^(BUFx[0-9]+f?)_(ASAP7_75t_[LRS]+)$} $master -> kind vt]} {
      utl::warn FLW 955 "Clock net [$net getName] reaches [format %.1f $worst] ps from $master, which keeps its size."
      continue
    }
    if {![dict exists $larger $kind]} {
      utl::warn FLW 955 "Clock net [$net getName] reaches [format %.1f $worst] ps from $master, the largest buffer."
      continue
    }
    lappend clock_upsize [list [$driver getName] ${kind}_$vt [dict get $larger $kind]_$vt \
      [format %.1f $worst]]
  }
  set channel [open $report/clock_upsize.txt w]
  foreach item $clock_upsize {
    puts $channel [join $item " "]
  }
  close $channel
  utl::info FLW 956 "[llength $clock_upsize] clock buffers drive pins slower than\
    $::env(DSE_ECO_CLOCK_SLEW) ps at SS."
}

# Clock pins slower than the ECO's limit at SS
proc ::clock_slow_pins {} {
  if {![info exists ::env(DSE_ECO_CLOCK_SLEW)] || $::env(DSE_ECO_CLOCK_SLEW) == ""} {
    return
  }
  set slow_pins 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] == "CLOCK"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [get_property [get_pins \
            "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max] > $::env(DSE_ECO_CLOCK_SLEW)} {
          incr slow_pins
        }
      }
    }
  }
  utl::info FLW 957 "$slow_pins clock pins are slower than $::env(DSE_ECO_CLOCK_SLEW) ps at SS."
}

# Data pins slower than DSE_ECO_DATA_SLEW at SS
# Each part routes the level globally again, and its layer assignment can
# differ from the flow's, which repaired slew on its own route: in run 29 the
# global route of both parts took a 185 um repeater net of the merge's path
# into the result stage from M6 and M5 onto M2 and M3, and its far pin read
# 349 ps at SS in sign-off against 320 ps. The timing part therefore buffers
# every data net whose pins are slower than the limit on its own route, ahead
# of the timing repair (on run 29's database: that pin at 321.6 ps among 12
# pins over 260 ps, 7 buffers in 7 nets). The limit applies to every net;
# clock pins stay far below it.
set slew_before 0
proc ::data_slow_pins {label} {
  if {$::eco_data_slew == ""} {
    return 0
  }
  set count [sta::max_slew_violation_count]
  utl::info FLW 958 "$label, $count pins are slower than $::eco_data_slew ps."
  return $count
}
set ::eco_data_slew ""
if {$part == "timing" && [info exists ::env(DSE_ECO_DATA_SLEW)] && $::env(DSE_ECO_DATA_SLEW) != ""} {
  set ::eco_data_slew $::env(DSE_ECO_DATA_SLEW)
  set_max_transition $::eco_data_slew [current_design]
  set slew_before [::data_slow_pins "Before the ECO"]
  report_check_types -max_slew -violators > $report/slew_before.rpt
}

# Signal nets longer than DSE_ECO_MAX_WIRE_LENGTH
# The detailed router can still take a long net onto M2 and M3: in run 31
# net20640, 183 um between two BUFx12f repeaters, read under 260 ps on the
# ECO's route, went 103 um on M3 and 28 um on M2, and read 352.6 ps at SS in
# sign-off. Its wire makes most of that slew and grows with the square of
# the length, so the same net of 140 um reads about 290 ps even wholly on
# M2. The timing part therefore buffers every net longer than the limit.
proc ::long_nets {label} {
  if {$::eco_max_wire == ""} {
    return 0
  }
  set block [ord::get_db_block]
  set span [expr {$::eco_max_wire * [$block getDbUnitsPerMicron]}]
  set count 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] != "SIGNAL"} {
      continue
    }
    set box [$net getTermBBox]
    if {[$box dx] + [$box dy] > $span} {
      incr count
    }
  }
  utl::info FLW 959 "$label, $count signal nets span more than $::eco_max_wire um."
  return $count
}
set ::eco_max_wire ""
set wire_options {}
if {$part == "timing" && [info exists ::env(DSE_ECO_MAX_WIRE_LENGTH)] && $::env(DSE_ECO_MAX_WIRE_LENGTH) != ""} {
  set ::eco_max_wire $::env(DSE_ECO_MAX_WIRE_LENGTH)
  set wire_options [list -max_wire_length $::eco_max_wire]
}
set long_nets [::long_nets "Before the ECO"]

if {$part == "clock" && ![llength $clock_upsize] ||
    $part == "timing" && $setup_before >= $setup_margin && $hold_before >= $hold_margin &&
    $slew_before == 0 && $long_nets == 0} {
  utl::info FLW 953 "Nothing to repair: the database is written unchanged."
  write_db $to
  exit
}

# Each instance's master, place and status, and each net's pins
set masters [dict create]
set statuses [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set statuses [$inst getName] [$inst getPlacementStatus]
}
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

# Repair the endpoints that miss, holding every present cell in place
if {$stage == "route"} {
  remove_fillers
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] == "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
# After detailed routing the global router follows the edits from here. At
# global route, the edits come first and the global router takes them up
# with the legalization, as the flow's own repair does.
if {$stage == "route"} {
  global_route -start_incremental
}
foreach item $clock_upsize {
  lassign $item name old new
  replace_cell [get_cells $name] [lindex [get_lib_cells */$new] 0]
}
if {[llength $clock_upsize]} {
  if {$stage == "grt"} {
    estimate_parasitics -global_routing
  }
  lassign [::eco_report "After the clock cells' sizing"] setup_before hold_before
}
if {$slew_before > 0 || $long_nets > 0} {
  repair_design -slew_margin 0 -cap_margin 0 {*}$wire_options
  if {$stage == "grt"} {
    estimate_parasitics -global_routing
  }
  lassign [::eco_report "After the slew repair"] setup_before hold_before
}
if {$part == "timing" && $setup_before < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning
}
if {$part == "timing" && $hold_before < $hold_margin} {
  repair_timing -hold -hold_margin $hold_margin
}

# New and resized cells are placed by legalization, the rest stay
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    $inst setPlacementStatus PLACED
    incr added
  } elseif {[dict get $masters $name] != [[$inst getMaster] getName]} {
    $inst setPlacementStatus PLACED
    incr resized
  }
}
utl::info FLW 954 "The repair added $added cells and resized $resized."
if {$stage == "grt"} {
  global_route -start_incremental
}
detailed_placement
check_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $statuses $name] && [dict get $statuses $name] == "PLACED"} {
    $inst setPlacementStatus PLACED
  }
}

if {$stage == "grt"} {
  global_route -end_incremental
  estimate_parasitics -global_routing
  ::eco_report "After the ECO, at global route"
  if {[::data_slow_pins "After the ECO, at global route"] > 0} {
    report_check_types -max_slew -violators > $report/slew_after.rpt
  }
  ::long_nets "After the ECO, at global route"
  report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 \
    -format end > $report/hold_after.rpt
  report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
    -format end > $report/setup_after.rpt
  ::clock_slow_pins
  write_db $to
  exit
}

# Route again every net whose pins changed or moved
set after [::net_pins $block]
set changed {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || ([dict exists $before $name] && [dict get $before $name] == [dict get $after $name])} {
    continue
  }
  set wire [$net getWire]
  if {$wire != "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend changed $name
}
set channel [open $report/changed_nets.txt w]
puts $channel [join $changed \n]
close $channel
utl::info FLW 952 "Routing [llength $changed] changed nets again."
global_route -end_incremental
detailed_route -output_drc $report/eco_route_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1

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
check_placement

# Time the result on its own extracted wires
::eco_extract $report/eco_after.spef
::eco_report "After the ECO, extracted"
::data_slow_pins "After the ECO, extracted"
::clock_slow_pins
write_db $to
