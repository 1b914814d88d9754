# Legalisation of the cells that an ECO script on the routed top adds
# (flow/scripts/strip_repeaters.tcl, flow/scripts/clock_eco.tcl).
#
# Fill and decap within 4 um and two rows of each new cell give way; every
# other cell is locked, so that only the new cells move, by at most 20 um
# across and 5 um up or down. The gaps are then filled again. Returns the
# number of fill and decap cells removed.
proc eco_legalize {added prefix} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set reach_x [expr {4 * $units}]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set reach_y [expr {2 * $row_height}]
  set spacers {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
      continue
    }
    lassign [$inst getLocation] x y
    foreach cell $added {
      lassign [$cell getLocation] cell_x cell_y
      if {abs($x - $cell_x) <= $reach_x && abs($y - $cell_y) <= $reach_y} {
        lappend spacers $inst
        break
      }
    }
  }
  set fill_masters {}
  foreach vt {L R SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
      lappend fill_masters ${cell}_ASAP7_75t_$vt
    }
  }
  set freed [llength $spacers]
  foreach inst $spacers {
    odb::dbInst_destroy $inst
  }
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement -max_displacement {20 5}
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  filler_placement -prefix $prefix $fill_masters
  check_placement -verbose

  foreach cell $added {
    lassign [$cell getLocation] x y
    utl::info FLW 988 [format "%s placed at %.2f %.2f um" [$cell getName] \
      [expr {$x / double($units)}] [expr {$y / double($units)}]]
  }
  return $freed
}
