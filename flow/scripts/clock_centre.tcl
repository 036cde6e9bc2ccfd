# Move the builder's clock buffers to the middle of the pins they join
#
# The builder roots each tap's tree at the tap on the spine and left many
# of its buffers on the tap's row: in run 25's trial c at global route, a
# leaf buffer of the root tap's registers stood 51 um below its twelve
# registers, which lie within 3 um of each other, and 117 of the 1,327 clock
# nets had their driver more than 15 um from their loads' centroid. Their
# far pins set the clock slew (103 pins over 75 ps at SS after the ECO's
# sizing, the largest buffers among them).
#
# Each buffer that the builder added (clkbuf_*) moves to the centroid of
# its loads and its own driver, the driver counting as one pin. A leaf
# buffer of twelve registers thus lands beside them, and a buffer between
# two branches lands between them and its parent. Three passes let the
# upper levels follow the leaves. The tap buffers, the trunk and the
# partition lines keep their places. The caller legalizes.
#
# Environment: DSE_CLOCK_CENTRE_MIN (um, smallest move worth making).

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set min_move [expr {$::env(DSE_CLOCK_CENTRE_MIN) * $dbu}]

proc ::inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set buffers {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]] && [$inst getPlacementStatus] == "PLACED" && \
      [string match BUF* [[$inst getMaster] getName]]} {
    lappend buffers $inst
  }
}

set core [$block getCoreArea]
for {set pass 1} {$pass <= 3} {incr pass} {
  set moved 0
  set distance 0.0
  foreach inst $buffers {
    set output [$inst findITerm Y]
    set input [$inst findITerm A]
    if {$output == "NULL" || $input == "NULL" || [$output getNet] == "NULL" || [$input getNet] == "NULL"} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm getInst] != $inst} {
        lassign [::inst_centre [$iterm getInst]] x y
        lappend xs $x
        lappend ys $y
      }
    }
    foreach iterm [[$input getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [::inst_centre [$iterm getInst]] x y
        lappend xs $x
        lappend ys $y
      }
    }
    foreach bterm [[$input getNet] getBTerms] {
      set box [$bterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $xs] < 2} {
      continue
    }
    set cx [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set cy [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    lassign [::inst_centre $inst] x y
    set step [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$step < $min_move} {
      continue
    }
    set box [$inst getBBox]
    set nx [expr {max([$core xMin], min([$core xMax] - [$box getDX], $cx - [$box getDX] / 2))}]
    set ny [expr {max([$core yMin], min([$core yMax] - [$box getDY], $cy - [$box getDY] / 2))}]
    $inst setLocation $nx $ny
    incr moved
    set distance [expr {$distance + $step / double($dbu)}]
  }
  utl::info FLW 944 "Clock buffer centring, pass $pass: moved $moved of [llength $buffers] builder buffers,\
    [format %.0f $distance] um in all."
}
