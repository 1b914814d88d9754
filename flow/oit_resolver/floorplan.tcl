# Top floorplan: the partitions in one row, quad pins west, pixel pins east, the rest north
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set ::die_ux [expr {[$die xMax] / double($units)}]
set ::die_uy [expr {[$die yMax] / double($units)}]

# West to east, with the return pins of every bank facing the sorter.
# place_macro moves a block east to the next 48 nm track and to a 192 nm
# step in y, and the channels may be 12 um at most, so each gap is asked
# for one track short of 12 um and every gap is measured afterwards.
set gap 11.952
set row {u_bank0 R0 u_bank1 R0 u_sort R0 u_bank2 MY u_bank3 MY}
set x $gap
set edges {}
set bottoms {}
set tops {}
foreach {name orientation} $row {
  set partition [$block findInst $name]
  if {$partition == "NULL" || ![[$partition getMaster] isBlock]} {
    utl::error FLW 930 "$name is not a hardened partition"
  }
  place_macro -macro_name $name -location [list $x $gap] -orientation $orientation
  set box [$partition getBBox]
  lappend edges [expr {[$box xMin] / double($units)}] [expr {[$box xMax] / double($units)}]
  set x [expr {[$box xMax] / double($units) + $gap}]
  lappend bottoms [expr {[$box yMin] / double($units)}]
  lappend tops [expr {[$box yMax] / double($units)}]
}

# The sorter is taller than the banks, so it sets the north and south strips
set south [tcl::mathfunc::min {*}$bottoms]
set north [expr {$::die_uy - [tcl::mathfunc::max {*}$tops]}]
set gaps [list [lindex $edges 0]]
for {set index 1} {$index < [llength $edges] - 1} {incr index 2} {
  lappend gaps [expr {[lindex $edges [expr {$index + 1}]] - [lindex $edges $index]}]
}
lappend gaps [expr {$::die_ux - [lindex $edges end]}] $south $north
utl::info FLW 932 "west strip, channels, east strip, south and north strips: [lmap value $gaps {format %.3f $value}] um"
foreach value $gaps {
  if {$value > 12.0 || $value < 0} {
    utl::error FLW 931 [format "a %.3f um channel or strip breaks the 12 um limit" $value]
  }
}

proc place_pin_row {names layers edge from step} {
  global die_ux die_uy
  set position $from
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    switch $edge {
      north {set location [list $position $die_uy]}
      east {set location [list $die_ux $position]}
      west {set location [list 0 $position]}
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
    incr index
  }
  return $position
}

proc ports_like {block patterns} {
  set names {}
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

suppress_message PPL 70

# Quad input over the west edge, pixels on the east edge next to the south strip
set quad [ports_like $block {quad_*}]
place_pin_row $quad {M4 M6} west 6.0 [expr {($::die_uy - 12.0) / [llength $quad]}]
place_pin_row [ports_like $block {pix_*}] {M4 M6} east 4.0 0.4

# North edge: each bank's scan pins straight above that bank's own. A bank
# drives its scan outputs from a small port buffer, and with the pins at the
# centre of the edge the wire from bank 1 cost its scan outputs 24 ps of the
# functional budget at SS (third pass).
set over_banks {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match scan_in* $name] && ![string match scan_out* $name]} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[string match u_bank* [[$iterm getInst] getName]]} {
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
      place_pin -pin_name $name -layer M5 -location [list $x $::die_uy] -force_to_die_boundary
      lappend over_banks $name
    }
  }
}
utl::info FLW 961 "[llength $over_banks] scan pins above the banks' own"

# The rest of the north edge: ring, clocks, resets and the sorter's and the
# top's chains near the centre, above the sequencer and ring node
set north {}
foreach name [ports_like $block {ring_* core_clk core_rst_n scan_* test_mode}] {
  if {[lsearch -exact $over_banks $name] < 0} {
    lappend north $name
  }
}
place_pin_row $north M5 north [expr {$::die_ux / 2.0 - 0.48 * [llength $north]}] 0.96

unsuppress_message PPL 70
