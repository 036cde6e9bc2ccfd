# Supply straps across each partition's centre
#
# The partitions draw nine tenths of the top's power through their M6 supply
# pins, and static analysis takes a partition's current in at the point of
# its pins nearest its centre. In run 14, with the full mesh ideal above M6,
# a lane whose centre lay 3.6 um from the nearest M7 strap read 2.06% of
# drop and one at 0.6 um read 0.59%. pdngen builds no stripes of a macro
# grid here (PDN-0179, channels it cannot repair), so this hook adds two
# VDD and two VSS straps on M7 astride each partition's centre line, with the
# same vias that pdngen put on the same crossings: M6 pins below, M8 straps
# above.

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]
set m8 [$tech findLayer M8]
set strap_width [expr {round(0.544 * $dbu)}]
set clearance [expr {round(0.5 * $dbu)}]

# Vias that pdngen used between two layers on a net, by crossing size
proc ::strap_vias {net lower} {
  set found {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getBlockVia]
      if {$via == "NULL"} {
        continue
      }
      set bottom [[$via getBottomLayer] getName]
      if {$bottom != $lower} {
        continue
      }
      set key "[$box getDX] [$box getDY]"
      if {![dict exists $found $key]} {
        dict set found $key $via
      }
    }
  }
  return $found
}

# Shapes of a net on a layer, as boxes
proc ::strap_shapes {net layer} {
  set shapes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] == $layer} {
        lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $shapes
}

# The core grid's M7 straps, kept 0.5 um clear of the centre straps. These
# stand 0.1 um apart, well over M7's spacing of 32 nm, in the order VDD,
# VSS, VDD, VSS, so that each net has a strap within 0.35 um of the centre
# line and another within 1 um.
set straps [concat [::strap_shapes [$block findNet VDD] $m7] [::strap_shapes [$block findNet VSS] $m7]]
set gap [expr {round(0.1 * $dbu)}]

set added 0
set cuts 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  set places [list VDD [expr {$centre - 3 * $gap / 2 - 2 * $strap_width}] \
                   VSS [expr {$centre - $gap / 2 - $strap_width}] \
                   VDD [expr {$centre + $gap / 2}] \
                   VSS [expr {$centre + 3 * $gap / 2 + $strap_width}]]
  foreach {name x0} $places {
    set net [$block findNet $name]
    set x1 [expr {$x0 + $strap_width}]
    foreach shape $straps {
      lassign $shape sx0 sy0 sx1 sy1
      if {$sy1 > [$box yMin] && $sy0 < [$box yMax] && \
          $sx0 < $x1 + $clearance && $sx1 > $x0 - $clearance} {
        utl::error FLW 933 "Centre strap of $name over [$inst getName] would stand within 0.5 um of\
          the M7 strap at [expr {$sx0 / double($dbu)}] um; move the core grid's M7 straps."
      }
    }

    # Pins below and straps above that the strap crosses
    set pin_shapes {}
    set orient [$inst getOrient]
    set width [$box getDX]
    set height [$box getDY]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] != $name} {
        continue
      }
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach geometry [$mpin getGeometry] {
          if {[$geometry getTechLayer] != $m6} {
            continue
          }
          lassign [list [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]] gx0 gy0 gx1 gy1
          switch $orient {
            R0 { }
            MX { lassign [list [expr {$height - $gy1}] [expr {$height - $gy0}]] gy0 gy1 }
            MY { lassign [list [expr {$width - $gx1}] [expr {$width - $gx0}]] gx0 gx1 }
            R180 {
              lassign [list [expr {$width - $gx1}] [expr {$width - $gx0}]] gx0 gx1
              lassign [list [expr {$height - $gy1}] [expr {$height - $gy0}]] gy0 gy1
            }
            default { utl::error FLW 933 "[$inst getName] has orientation $orient." }
          }
          set gx0 [expr {$gx0 + [$box xMin]}]
          set gx1 [expr {$gx1 + [$box xMin]}]
          set gy0 [expr {$gy0 + [$box yMin]}]
          set gy1 [expr {$gy1 + [$box yMin]}]
          if {$gx0 <= $x0 && $gx1 >= $x1} {
            lappend pin_shapes [list $gx0 $gy0 $gx1 $gy1]
          }
        }
      }
    }
    if {![llength $pin_shapes]} {
      utl::error FLW 933 "No M6 pin of $name under the centre of [$inst getName]."
    }
    set upper {}
    foreach shape [::strap_shapes $net $m8] {
      lassign $shape sx0 sy0 sx1 sy1
      if {$sx0 <= $x0 && $sx1 >= $x1 && $sy0 >= [$box yMin] && $sy1 <= [$box yMax]} {
        lappend upper $shape
      }
    }
    if {![llength $upper]} {
      utl::error FLW 933 "No M8 strap of $name crosses the centre of [$inst getName]."
    }

    # The strap spans the partition, as the M8 straps that feed it allow
    set swire [lindex [$net getSWires] 0]
    odb::dbSBox_create $swire $m7 $x0 [$box yMin] $x1 [$box yMax] STRIPE
    incr added

    # Vias of the sizes that pdngen used on these crossings
    set lower_vias [::strap_vias $net M6]
    set upper_vias [::strap_vias $net M7]
    foreach {shapes vias} [list $pin_shapes $lower_vias $upper $upper_vias] {
      foreach shape $shapes {
        lassign $shape sx0 sy0 sx1 sy1
        set key "$strap_width [expr {$sy1 - $sy0}]"
        if {![dict exists $vias $key]} {
          utl::error FLW 933 "No via of $key dbu on $name to copy for the strap over [$inst getName]."
        }
        odb::dbSBox_create $swire [dict get $vias $key] [expr {($x0 + $x1) / 2}] \
          [expr {($sy0 + $sy1) / 2}] STRIPE
        incr cuts
      }
    }
  }
}
utl::info FLW 933 "Added $added centre straps over the partitions, with $cuts via arrays."
