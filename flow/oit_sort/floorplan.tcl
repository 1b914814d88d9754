# Sort floorplan: return buses on the west and east edges, pixels east, test and clock north
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set ::die_ux [expr {[$die xMax] / double($units)}]
set ::die_uy [expr {[$die yMax] / double($units)}]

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

# The near bank's bus crosses its 12 um channel straight, level with the
# bank's return pins. The far bank's bus comes up the channel from the south
# strip, so it lands below. Pixels leave along the south strip, at the bottom.
set step 0.15
place_pin_row [ports_like $block {ret0_*}] {M4 M6} west 4.0 $step
place_pin_row [ports_like $block {ret1_*}] {M4 M6} west 48.0 $step
place_pin_row [ports_like $block {pix_*}] {M4 M6} east 2.0 $step
place_pin_row [ports_like $block {ret3_*}] {M4 M6} east 12.0 $step
place_pin_row [ports_like $block {ret2_*}] {M4 M6} east 48.0 $step

# North edge, centred
set tests [ports_like $block {scan_in* scan_out* scan_en test_mode core_rst_n core_clk}]
place_pin_row $tests M5 north [expr {$::die_ux / 2.0 - 0.48 * [llength $tests]}] 0.96

unsuppress_message PPL 70
