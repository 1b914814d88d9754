# Top power grid: keep the channel straps' ends clear of the partitions' pins
#
# The core grid's M5 and M6 straps run through the channels and strips and
# stop at the partitions. Where an M7 strap stands over a partition's edge,
# pdngen draws the M6 strap on to it, 0.1 um from the edge, across the
# partition's M6 signal pins there. With the M7 straps every 2.7 um this left
# the top's second-pass route 29 shorts and 10 spacing markers on M6 at the
# edges of bank 1, bank 2 and the sorter, where the router had no way out of
# the pins under those strap ends.
#
# Each M5 or M6 strap that ends within 0.5 um of a partition's edge, in front
# of one of its signal pins (within 0.3 um across the strap), is cut back to
# its first M5-M6 via at least 0.5 um from the edge, and the vias on the piece
# that goes are removed. The strap keeps its other connections in the
# channel; the partition keeps its own M6-M7 vias.

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set reach [expr {round(0.5 * $units)}]
set beside [expr {round(0.3 * $units)}]
set touch [expr {round(0.01 * $units)}]

# Partitions and their signal pins on M4 to M6: {x0 y0 x1 y1 pins}
set partitions {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    # Each shape comes as its layer and its rectangle
    foreach geometry [$iterm getGeometries] {
      lassign $geometry pin_layer rect
      if {[$pin_layer getName] in {M4 M5 M6}} {
        lappend pins [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      }
    }
  }
  lappend partitions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $pins]
}
if {![llength $partitions]} {
  utl::error FLW 950 "pdn_top_post: no partition found"
}

# The via boxes of a special wire, with their lower layer
proc via_boxes {swire} {
  set vias {}
  foreach box [$swire getWires] {
    if {![$box isVia]} {
      continue
    }
    set via [$box getTechVia]
    if {$via eq "NULL"} {
      set via [$box getBlockVia]
    }
    lappend vias [list $box [[$via getBottomLayer] getName]]
  }
  return $vias
}

# Whether a pin lies at the partition's edge and beside the strap's end
# side: east, west, north or south edge of the partition
proc pin_in_front {pins side edge low high beside touch} {
  foreach pin $pins {
    lassign $pin x0 y0 x1 y1
    switch $side {
      east  { set at [expr {$x1 >= $edge - $touch}]; set a $y0; set b $y1 }
      west  { set at [expr {$x0 <= $edge + $touch}]; set a $y0; set b $y1 }
      north { set at [expr {$y1 >= $edge - $touch}]; set a $x0; set b $x1 }
      south { set at [expr {$y0 <= $edge + $touch}]; set a $x0; set b $x1 }
    }
    if {$at && $b >= $low - $beside && $a <= $high + $beside} {
      return 1
    }
  }
  return 0
}

set cut 0
set removed_vias 0
foreach name {VDD VSS} {
  set net [$block findNet $name]
  foreach swire [$net getSWires] {
    # The straps are listed first, since vias go as the loop runs
    set straps {}
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] in {M5 M6}} {
        lappend straps $box
      }
    }
    set vias [via_boxes $swire]
    foreach box $straps {
      set layer [$box getTechLayer]
      set layer_name [$layer getName]
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
      set new [list $x0 $y0 $x1 $y1]
      foreach partition $partitions {
        lassign $partition px0 py0 px1 py1 pins
        if {$layer_name eq "M6" && $y1 > $py0 && $y0 < $py1} {
          # Horizontal strap: its west end east of the partition, or its east end west of it
          if {$x0 >= $px1 && $x0 - $px1 <= $reach && [pin_in_front $pins east $px1 $y0 $y1 $beside $touch]} {
            set limit [expr {$px1 + $reach}]
            set best ""
            foreach entry $vias {
              lassign $entry via lower
              if {$lower eq "M5" && [$via yMin] >= $y0 && [$via yMax] <= $y1 && [$via xMin] >= $limit && [$via xMax] <= $x1} {
                if {$best eq "" || [$via xMin] < $best} { set best [$via xMin] }
              }
            }
            if {$best ne ""} { lset new 0 $best }
          }
          if {$x1 <= $px0 && $px0 - $x1 <= $reach && [pin_in_front $pins west $px0 $y0 $y1 $beside $touch]} {
            set limit [expr {$px0 - $reach}]
            set best ""
            foreach entry $vias {
              lassign $entry via lower
              if {$lower eq "M5" && [$via yMin] >= $y0 && [$via yMax] <= $y1 && [$via xMax] <= $limit && [$via xMin] >= $x0} {
                if {$best eq "" || [$via xMax] > $best} { set best [$via xMax] }
              }
            }
            if {$best ne ""} { lset new 2 $best }
          }
        }
        if {$layer_name eq "M5" && $x1 > $px0 && $x0 < $px1} {
          # Vertical strap: its south end north of the partition, or its north end south of it
          if {$y0 >= $py1 && $y0 - $py1 <= $reach && [pin_in_front $pins north $py1 $x0 $x1 $beside $touch]} {
            set limit [expr {$py1 + $reach}]
            set best ""
            foreach entry $vias {
              lassign $entry via lower
              if {$lower eq "M5" && [$via xMin] >= $x0 && [$via xMax] <= $x1 && [$via yMin] >= $limit && [$via yMax] <= $y1} {
                if {$best eq "" || [$via yMin] < $best} { set best [$via yMin] }
              }
            }
            if {$best ne ""} { lset new 1 $best }
          }
          if {$y1 <= $py0 && $py0 - $y1 <= $reach && [pin_in_front $pins south $py0 $x0 $x1 $beside $touch]} {
            set limit [expr {$py0 - $reach}]
            set best ""
            foreach entry $vias {
              lassign $entry via lower
              if {$lower eq "M5" && [$via xMin] >= $x0 && [$via xMax] <= $x1 && [$via yMax] <= $limit && [$via yMin] >= $y0} {
                if {$best eq "" || [$via yMax] > $best} { set best [$via yMax] }
              }
            }
            if {$best ne ""} { lset new 3 $best }
          }
        }
      }
      if {$new eq [list $x0 $y0 $x1 $y1]} {
        continue
      }
      lassign $new n0 m0 n1 m1
      # Vias on the pieces that go: inside the old strap, outside the new one
      foreach entry $vias {
        lassign $entry via lower
        if {$lower ni {M4 M5 M6}} {
          continue
        }
        set vx0 [$via xMin]; set vy0 [$via yMin]; set vx1 [$via xMax]; set vy1 [$via yMax]
        set inside_old [expr {$vx0 >= $x0 && $vx1 <= $x1 && $vy0 >= $y0 && $vy1 <= $y1}]
        set inside_new [expr {$vx0 >= $n0 && $vx1 <= $n1 && $vy0 >= $m0 && $vy1 <= $m1}]
        # A via onto this strap from the layer above or below
        set onto [expr {($layer_name eq "M6" && $lower in {M5 M6}) || ($layer_name eq "M5" && $lower in {M4 M5})}]
        if {$onto && $inside_old && !$inside_new} {
          odb::dbSBox_destroy $via
          incr removed_vias
        }
      }
      set type [$box getWireShapeType]
      odb::dbSBox_destroy $box
      odb::dbSBox_create $swire $layer $n0 $m0 $n1 $m1 $type
      incr cut
      set vias [via_boxes $swire]
    }
  }
}
utl::info FLW 951 "$cut straps cut back from partition pins, $removed_vias vias removed"
