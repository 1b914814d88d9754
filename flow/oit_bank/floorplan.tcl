# Bank floorplan: pool macros along the south edge, heads macro on the east edge, pins
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($units)}]
set core_ly [expr {[$core yMin] / double($units)}]
set core_ux [expr {[$core xMax] / double($units)}]
set core_uy [expr {[$core yMax] / double($units)}]
set die [$block getDieArea]
set die_ux [expr {[$die xMax] / double($units)}]
set die_uy [expr {[$die yMax] / double($units)}]

proc macros_of {block master} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] == $master} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap item [lsort -dictionary -index 0 $found] {lindex $item 1}]
}

proc width_of {inst} {
  set master [$inst getMaster]
  return [expr {[$master getWidth] / double([[$inst getBlock] getDbUnitsPerMicron])}]
}

proc height_of {inst} {
  set master [$inst getMaster]
  return [expr {[$master getHeight] / double([[$inst getBlock] getDbUnitsPerMicron])}]
}

# Macros stand on the site and row grid, so that the rows cut around them end on a site
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {[$site getWidth] / double($units)}]
set row_height [expr {[$site getHeight] / double($units)}]

proc snap {value origin pitch} {
  return [expr {$origin + floor(($value - $origin) / $pitch + 1e-6) * $pitch}]
}

# Pool macros
set colors [macros_of $block fakeram7_256x32]
set nodes [macros_of $block fakeram7_256x34]
set heads [macros_of $block fakeregfile_128x64]
if {[llength $colors] != 4 || [llength $nodes] != 4 || [llength $heads] != 1} {
  utl::error FLW 920 "expected 4 color, 4 node and 1 heads macros, found [llength $colors], [llength $nodes], [llength $heads]"
}

# Colors west, nodes east, in pairs whose pin edges face one channel. A
# fakeram has every pin on its west edge in R0, so the west macro of a pair
# is MY. Pairs stand back to back with a 1 um gap, and the channels take
# what is left of the core width.
set pool [concat $colors $nodes]
set pool_width 0.0
foreach macro $pool {
  set pool_width [expr {$pool_width + [width_of $macro]}]
}
set pair_gap 1.0
set channel [expr {($core_ux - $core_lx - $pool_width - 3 * $pair_gap) / 4.0}]
utl::info FLW 921 [format "pool pin channels %.2f um wide" $channel]

set x $core_lx
set channels {}
foreach {west east} $pool {
  set x [snap $x $core_lx $site_width]
  place_macro -macro_name [$west getName] -location [list $x $core_ly] -orientation MY
  set channel_lx [expr {$x + [width_of $west]}]
  set x [snap [expr {$channel_lx + $channel}] $core_lx $site_width]
  place_macro -macro_name [$east getName] -location [list $x $core_ly] -orientation R0
  lappend channels [list $channel_lx $x]
  set x [expr {$x + [width_of $east] + $pair_gap}]
}
set pool_top [expr {$core_ly + [height_of [lindex $pool 0]]}]

# Keep global placement out of the channels, which need room for about five
# hold buffers on every macro input once the clock tree is built
foreach span $channels {
  lassign $span lx ux
  create_blockage -region [list $lx $core_ly $ux $pool_top] -soft
}

# Heads macro on the east edge, pins facing the append unit
set heads [lindex $heads 0]
set heads_x [snap [expr {$core_ux - [width_of $heads]}] $core_lx $site_width]
set heads_y [snap [expr {$core_uy - [height_of $heads]}] $core_ly $row_height]
place_macro -macro_name [$heads getName] -location [list $heads_x $heads_y] -orientation R0

# Keep a tenth of the area beside the heads macro free for the append unit's
# later changes. Soft stripes do this, because the detailed placer takes a
# partial blockage as a hard one and then fails its row check on the taps.
set stripe_width [expr {10 * $site_width}]
set stripe_pitch [expr {10 * $stripe_width}]
set heads_top [expr {$heads_y + [height_of $heads]}]
for {set x [expr {$heads_x - 2.0 - $stripe_width}]} {$x > $heads_x - 20.0} {set x [expr {$x - $stripe_pitch}]} {
  create_blockage -region [list $x $heads_y [expr {$x + $stripe_width}] $heads_top] -soft
}

# Pins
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

set ::die_ux $die_ux
set ::die_uy $die_uy
suppress_message PPL 70

# North edge, west to east: test and clock, quad lane above the queue, then
# control and status toward the sequencer
set x 14.0
set x [place_pin_row [ports_like $block {scan_in* scan_out* scan_en test_mode core_rst_n core_clk}] M5 north $x 0.96]
set x [place_pin_row [ports_like $block {lane_*}] M5 north [expr {$x + 4.0}] 0.48]
set x [place_pin_row [ports_like $block {ctl_* credit_*}] M5 north [expr {$x + 4.0}] 0.96]
set x [place_pin_row [ports_like $block {sts_*}] M5 north $x 0.96]
utl::info FLW 922 [format "north pin slot for sts_drop kept free at x = %.2f um" $x]

# East edge: return beats between the pool row and the heads macro, on two layers
set return_pins [ports_like $block {ret_*}]
set span_low [expr {$pool_top + 3.0}]
set span_high [expr {$heads_y - 1.0}]
set step [expr {($span_high - $span_low) / [llength $return_pins]}]
place_pin_row $return_pins {M4 M6} east $span_low $step
unsuppress_message PPL 70
