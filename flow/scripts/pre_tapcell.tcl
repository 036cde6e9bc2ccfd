# Rows between a partition and the core's edge
#
# A partition placed a few microns from the core's edge leaves a strip of
# rows that no strap of the top's grid crosses: the M5 and M6 straps stop at
# the partition's halo, and the rows' M1 and M2 rails reach the grid only at
# the strip's ends. In run 14 the cells in the strip above lanes 2 and 3 read
# 6.7% of static drop (the grid elsewhere under 2%). Rows in such a strip go,
# so that no cell is placed there; taps then follow the rows that remain.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set strip_limit [expr {round($::env(DSE_EDGE_STRIP) * $dbu)}]
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
set min_width [expr {round($::env(DSE_EDGE_STRIP) * $dbu)}]

# Strips between each partition and the core's edge, as boxes
set strips {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo_x}]
  set x1 [expr {[$box xMax] + $halo_x}]
  set y0 [expr {[$box yMin] - $halo_y}]
  set y1 [expr {[$box yMax] + $halo_y}]
  if {[$box yMin] - [$core yMin] < $strip_limit} {
    lappend strips [list $x0 [$core yMin] $x1 [$box yMin]]
  }
  if {[$core yMax] - [$box yMax] < $strip_limit} {
    lappend strips [list $x0 [$box yMax] $x1 [$core yMax]]
  }
  if {[$box xMin] - [$core xMin] < $strip_limit} {
    lappend strips [list [$core xMin] $y0 [$box xMin] $y1]
  }
  if {[$core xMax] - [$box xMax] < $strip_limit} {
    lappend strips [list [$box xMax] $y0 [$core xMax] $y1]
  }
}

# Cut each row around the strips, and drop pieces narrower than the limit
set removed 0
set kept 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set pieces [list [list [$box xMin] [$box xMax]]]
  foreach strip $strips {
    lassign $strip sx0 sy0 sx1 sy1
    if {[$box yMax] <= $sy0 || [$box yMin] >= $sy1} {
      continue
    }
    set cut {}
    foreach piece $pieces {
      lassign $piece px0 px1
      if {$px1 <= $sx0 || $px0 >= $sx1} {
        lappend cut $piece
        continue
      }
      if {$px0 < $sx0} {
        lappend cut [list $px0 $sx0]
      }
      if {$px1 > $sx1} {
        lappend cut [list $sx1 $px1]
      }
    }
    set pieces $cut
  }
  if {[llength $pieces] == 1 && [lindex $pieces 0] == [list [$box xMin] [$box xMax]]} {
    continue
  }

  # Rebuild the row from its pieces on the site grid
  set site [$row getSite]
  set site_width [$site getWidth]
  set name [$row getName]
  lassign [$row getOrigin] origin_x origin_y
  set orient [$row getOrient]
  set direction [$row getDirection]
  odb::dbRow_destroy $row
  incr removed
  set index 0
  foreach piece $pieces {
    lassign $piece px0 px1
    set start [expr {$origin_x + (($px0 - $origin_x + $site_width - 1) / $site_width) * $site_width}]
    set sites [expr {($px1 - $start) / $site_width}]
    if {$sites * $site_width < $min_width} {
      continue
    }
    odb::dbRow_create $block "${name}_edge_$index" $site $start $origin_y $orient $direction \
      $sites $site_width
    incr index
    incr kept
  }
}
utl::info FLW 932 "Cut $removed rows around [llength $strips] partition edge strips, $kept pieces kept."
