# Constraint, macro and supply checks on a placed level

set root [file normalize [file join [file dirname [info script]] .. ..]]
set level $::env(DSE_LEVEL)
set mode [expr {[info exists ::env(DSE_MODE)] ? $::env(DSE_MODE) : "func"}]
set stage [expr {[info exists ::env(DSE_STAGE)] ? $::env(DSE_STAGE) : "3_place"}]
set work [expr {[info exists ::env(DSE_WORK)] ? $::env(DSE_WORK) : "$root/build/flow"}]
set results $work/results/asap7/$level/base
set platform $::env(FLOW_HOME)/platforms/asap7
set failures {}

# Read the level at the slow corner
foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_{L,R,SL}VT_SS_nldm_2*.lib*] {
  if {![string match *_250407* $lib]} {
    read_liberty $lib
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
if {$level == "dse_top"} {
  foreach part {dse_lane dse_rebuild} {
    read_liberty $work/results/asap7/$part/base/${part}_slow.lib
  }
}
read_db $results/$stage.odb
puts "check_setup: $level $stage, $mode mode"

# Read the mode's constraints as sign-off does, and catch names that match nothing
unset -nocomplain ::env(DSE_IMPLEMENTATION)
utl::teeStringBegin
read_sdc $root/flow/constraints/${level}_${mode}.sdc
set log [utl::teeStringEnd]
foreach line [split $log "\n"] {
  if {[regexp -nocase {not found|matches nothing|no objects} $line]} {
    lappend failures "constraint matches nothing: $line"
  }
}

# Find unconstrained endpoints and unclocked registers
# Only in functional mode: with scan_enable at 1, OpenSTA passes no edge
# through an ICG, so in shift mode every gated register looks unclocked here.
utl::teeStringBegin
if {$mode == "func"} {
  check_setup -unconstrained_endpoints -no_clock -verbose
}
set log [utl::teeStringEnd]
foreach line [split $log "\n"] {
  if {[regexp {There (are|is) (\d+) (unconstrained endpoints|unclocked register)} $line -> _ count what]} {
    lappend failures "$count $what"
  }
}

# Check macros: placed, inside the core rows' area, no overlaps
set block [ord::get_db_block]
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro [$inst getName] is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend failures "macro [$inst getName] lies outside the die"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macros [$inst getName] and [$other getName] overlap"
    }
  }
  lappend macros $inst
}
puts "check_setup: [llength $macros] macros"

# Check the supplies, with cells only once they are legal
set legal [expr {![string match 3_3* $stage] && ![string match 2_* $stage]}]
foreach net {VDD VSS} {
  set options [expr {$legal ? "" : "-floorplanning"}]
  if {[llength [[$block findNet $net] getBTerms]] == 0} {
    lappend options -dont_require_terminals
  }
  if {[catch {check_power_grid -net $net {*}$options} message]} {
    lappend failures "supply $net: $message"
  }
}
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected} {
  lappend failures "$unconnected supply pins on no net"
}

# Report
foreach failure $failures {
  puts "check_setup: FAIL $failure"
}
if {[llength $failures]} {
  puts "check_setup: $level $mode FAILED"
  exit 1
}
puts "check_setup: $level $mode passed"
