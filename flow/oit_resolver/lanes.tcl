# Lane registers of the top, placed before global placement
#
# Left to the placer, the lane registers of lanes 2 and 3 went into the
# channels beside banks 1 to 3 (lane 3's first stage spread from x = 124 to
# 424 um), and the quad inputs then crossed up to 400 um of the die within
# their port budget: -119 ps at SS after global routing in the second pass.
# The specification's floorplan has lanes 1 to 3 run east in the north strip,
# with a register stage for lanes 2 and 3 north of the sorter. So the first
# stage of every lane (u_input.g_near) stands above bank 0 next to the quad
# pins, and the north stage of lanes 2 and 3 (u_input.g_north) over the east
# half of the sorter, on the way to banks 2 and 3.
#
# The registers are set down in rows, one register in every second slot, and
# fixed, so that the placer puts their logic round them. Their clock gates
# and all other cells stay free. Placement regions would have served too, but
# the global placer diverged on them (GPL-0304, in a scratch run of the top).

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Row segments by their lower edge; partitions cut the rows
set row_of {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_of [$box yMin] $row
}

# Cells already down (tap cells): their x extents by row
set taken {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

# Registers whose names begin with a prefix, in name order
# The database keeps the netlist's escapes: u_input.g_near\[0\].entry\[5\]...
proc lane_registers {block prefix} {
  set found {}
  foreach inst [$block getInsts] {
    set name [string map [list "\\" ""] [$inst getName]]
    if {[string first $prefix $name] == 0 && [[$inst getMaster] isSequential]} {
      lappend found [list $name $inst]
    }
  }
  return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

# Whether x0..x1 is clear of the cells already in the row at y
proc clear {taken y x0 x1} {
  if {![dict exists $taken $y]} {
    return 1
  }
  foreach span [dict get $taken $y] {
    lassign $span a b
    if {$x1 > $a && $x0 < $b} {
      return 0
    }
  }
  return 1
}

# Rows from y0 upwards (um), each from x0 to x1 (um); a free slot of the
# register's width follows every register.
proc place_array {block row_of taken insts x0 x1 y0 y1 name} {
  set units [$block getDbUnitsPerMicron]
  set left [expr {round($x0 * $units)}]
  set right [expr {round($x1 * $units)}]
  set bottom [expr {round($y0 * $units)}]
  set top [expr {round($y1 * $units)}]
  set placed 0
  set index 0
  foreach y [lsort -integer [dict keys $row_of]] {
    if {$y < $bottom} {
      continue
    }
    foreach row [dict get $row_of $y] {
      set row_box [$row getBBox]
      if {$index >= [llength $insts] || [$row_box yMax] > $top \
          || [$row_box xMax] <= $left || [$row_box xMin] >= $right} {
        continue
      }
      set site [[$row getSite] getWidth]
      set origin [$row_box xMin]
      set end [expr {min($right, [$row_box xMax])}]
      set x [expr {max($left, $origin)}]
      set x [expr {$origin + (($x - $origin + $site - 1) / $site) * $site}]
      while {$index < [llength $insts]} {
        set inst [lindex $insts $index]
        set width [[$inst getMaster] getWidth]
        if {$x + $width > $end} {
          break
        }
        if {![clear $taken $y $x [expr {$x + $width}]]} {
          set x [expr {$x + $site}]
          continue
        }
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        incr placed
        incr index
        set x [expr {$x + 2 * $width}]
        set x [expr {$origin + (($x - $origin + $site - 1) / $site) * $site}]
      }
    }
  }
  if {$placed != [llength $insts]} {
    utl::error FLW 952 "$name: $placed of [llength $insts] registers fit in ($x0 $y0) to ($x1 $y1) um"
  }
  utl::info FLW 953 [format "%s: %d registers in (%.1f %.1f) to (%.1f %.1f) um" $name $placed $x0 $y0 $x1 $y1]
}

set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($units)}]
set core_uy [expr {[$core yMax] / double($units)}]
set bank0 [[$block findInst u_bank0] getBBox]
set sort [[$block findInst u_sort] getBBox]
set north_of_banks [expr {[$bank0 yMax] / double($units) + 1.0}]
set north_of_sort [expr {[$sort yMax] / double($units) + 1.0}]

# First stage, one lane after the other, from the west strip east
set x 4.0
for {set lane 0} {$lane < 4} {incr lane} {
  set insts [lane_registers $block "u_input.g_near\[$lane\]."]
  if {![llength $insts]} {
    utl::error FLW 954 "no registers of lane $lane's first stage"
  }
  place_array $block $row_of $taken $insts $x [expr {$x + 12.0}] $north_of_banks [expr {$core_uy - 1.0}] \
    "lane $lane first stage"
  set x [expr {$x + 14.0}]
}

# North stage of lanes 2 and 3, over the east half of the sorter
set east_half [expr {([$sort xMin] + [$sort xMax]) / 2.0 / $units}]
set sort_east [expr {[$sort xMax] / double($units)}]
set width [expr {($sort_east - 2.0 - $east_half) / 2.0}]
set x $east_half
for {set lane 2} {$lane < 4} {incr lane} {
  set insts [lane_registers $block "u_input.g_north\[$lane\]."]
  if {![llength $insts]} {
    utl::error FLW 954 "no registers of lane $lane's north stage"
  }
  place_array $block $row_of $taken $insts $x [expr {$x + $width - 1.0}] $north_of_sort [expr {$core_uy - 1.0}] \
    "lane $lane north stage"
  set x [expr {$x + $width}]
}

# Port registers of the pixel output and the reset copies that gate the ports
# In the second pass the pixel output's last stage sat up to 120 um from the
# pixel pins, 28 ps short of the port budget at SS after global routing. It
# now stands in the east strip beside the pins, and each copy of the core
# reset's last stage beside the pin that it gates.
proc pin_centre {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm == "NULL"} {
    utl::error FLW 955 "no port $name"
  }
  set box [$bterm getBBox]
  set units [$block getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
}

set core_ux [expr {[$core xMax] / double($units)}]
set core_ly [expr {[$core yMin] / double($units)}]
set bank3 [[$block findInst u_bank3] getBBox]
set east_strip [expr {[$bank3 xMax] / double($units) + 1.0}]

set pixel_registers {}
foreach prefix {u_pixel_out.second_valid u_pixel_out.pix_index u_pixel_out.pix_rgba} {
  lappend pixel_registers {*}[lane_registers $block $prefix]
}
if {[llength $pixel_registers] != 43} {
  utl::error FLW 954 "[llength $pixel_registers] registers in the pixel output's last stage, not 43"
}
place_array $block $row_of $taken $pixel_registers $east_strip [expr {$core_ux - 0.5}] \
  [expr {$core_ly + 0.5}] [expr {[$bank3 yMax] / double($units)}] "pixel output last stage"

foreach {copy pin side} {1 quad_ready west 2 pix_valid east} {
  set insts [lane_registers $block "u_core_reset.resample_second_n\[$copy\]"]
  if {[llength $insts] != 1} {
    utl::error FLW 954 "reset copy $copy: [llength $insts] registers"
  }
  lassign [pin_centre $block $pin] pin_x pin_y
  if {$side eq "west"} {
    set x0 [expr {$core_lx + 0.5}]
  } else {
    set x0 [expr {$east_strip + 6.0}]
  }
  place_array $block $row_of $taken $insts $x0 [expr {$x0 + 4.0}] [expr {$pin_y - 1.0}] [expr {$pin_y + 3.0}] \
    "reset copy for $pin"
}
