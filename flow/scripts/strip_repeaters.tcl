# Repeaters in the strips: the closure ECO on the routed top
#
# The floorplan (architecture, "Floorplan") puts the partitions in one row and
# keeps the top's signals at M7 and below. M7 is vertical, so an east-west net
# that passes a partition has to run in the north or south strip. The repairs
# before routing buffer along a Steiner tree that crosses the partition, where
# no cell can stand, so such a net keeps one driver for the whole detour. On
# the fifth-pass top, bank 0's and bank 3's return nets to the sorter took
# about 200 um of M2 to M4 in the south strip (7.3 kOhm, 41 fF on net6322) and
# read up to 452 ps of slew at SS against 320 ps, and the routed slew repair
# did not converge (19, 14, 12, then 18 misses): it buffers along the same
# Steiner tree and the new nets detour again.
#
# Here every load pin whose slew at SS exceeds SLEW_FRACTION of its limit gets
# a repeater half-way along its routed path, found on the net's route guides,
# which is where the detour runs. The repeater has the driver's master when
# the driver is a buffer, else a BUFx4f of the driver's threshold. Only the new
# cells are legalized, with fill and decap around them removed first and
# placed again after. The nets that change lose their wires; the ECO stage
# routes them (eco/eco_stage.tcl).
#
# It runs inside the ECO stage, which has the routed top loaded and the
# incremental global route open. RESULTS_DIR is the routed start's folder.

set slew_fraction 0.8
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]

# The flow's extraction of the routed top, read for every corner
set spef $::env(RESULTS_DIR)/6_final.spef
if {![file exists $spef]} {
  utl::error FLW 980 "no extraction $spef of the routed start"
}
read_spef $spef
# Read once in the stage: the clock ECO after this script reads it from here
set ::eco_spef_read 1

set limit [sta::max_slew_check_limit]
if {$limit eq "" || $limit <= 0} {
  utl::error FLW 981 "no slew limit read from the libraries"
}
set threshold [expr {$slew_fraction * $limit}]
set misses_before [sta::max_slew_violation_count]
utl::info FLW 982 [format "%d slew misses at the start; repeaters for load pins over %.1f ps (%.0f%% of %.1f ps)" \
  $misses_before $threshold [expr {$slew_fraction * 100}] $limit]

# Load pins over the threshold, by net, on the top's own cells
set flagged [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] eq "POWER" || [$net getSigType] eq "GROUND"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      continue
    }
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew > $threshold} {
      dict lappend flagged [$net getName] [list $iterm $slew]
    }
  }
}
utl::info FLW 983 "[dict size $flagged] nets with load pins over the threshold"

# Route guides of a net as a graph: boxes on one layer that touch, and boxes on
# adjacent layers that overlap, are joined. The path from the driver's box to
# the load's box, by centre distances, is where the routed wire runs.
proc guide_nodes {net} {
  set nodes {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend nodes [list [[$guide getLayer] getRoutingLevel] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $nodes
}

proc touches {a b} {
  lassign $a la ax0 ay0 ax1 ay1
  lassign $b lb bx0 by0 bx1 by1
  if {abs($la - $lb) > 1} {
    return 0
  }
  if {$la == $lb} {
    return [expr {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}]
  }
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc centre {node} {
  lassign $node l x0 y0 x1 y1
  return [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
}

# Guide boxes at a pin: those within a guide cell of it, else the nearest
proc nodes_at {nodes x y} {
  set found {}
  set nearest {}
  set nearest_distance {}
  set index 0
  foreach node $nodes {
    lassign $node l x0 y0 x1 y1
    set distance [expr {max(0, $x0 - $x, $x - $x1) + max(0, $y0 - $y, $y - $y1)}]
    if {$distance <= min($x1 - $x0, $y1 - $y0)} {
      lappend found $index
    }
    if {$nearest_distance eq {} || $distance < $nearest_distance} {
      set nearest $index
      set nearest_distance $distance
    }
    incr index
  }
  if {$found eq {} && $nearest ne {}} {
    lappend found $nearest
  }
  return $found
}

# Half-way point of the guide path from (x0 y0) to (x1 y1), or {} when the
# guides join no such path
proc guide_midpoint {nodes x0 y0 x1 y1} {
  set sources [nodes_at $nodes $x0 $y0]
  set targets [nodes_at $nodes $x1 $y1]
  if {$sources eq {} || $targets eq {}} {
    return {}
  }
  set count [llength $nodes]
  set distance [dict create]
  set previous [dict create]
  foreach source $sources {
    dict set distance $source 0.0
  }
  set open $sources
  set done [dict create]
  while {[llength $open] > 0} {
    set best [lindex $open 0]
    foreach node $open {
      if {[dict get $distance $node] < [dict get $distance $best]} {
        set best $node
      }
    }
    set open [lsearch -all -inline -not -exact $open $best]
    dict set done $best 1
    if {[lsearch -exact $targets $best] >= 0} {
      break
    }
    lassign [centre [lindex $nodes $best]] bx by
    for {set next 0} {$next < $count} {incr next} {
      if {[dict exists $done $next] || ![touches [lindex $nodes $best] [lindex $nodes $next]]} {
        continue
      }
      lassign [centre [lindex $nodes $next]] nx ny
      set through [expr {[dict get $distance $best] + abs($nx - $bx) + abs($ny - $by)}]
      if {![dict exists $distance $next] || $through < [dict get $distance $next]} {
        if {![dict exists $distance $next]} {
          lappend open $next
        }
        dict set distance $next $through
        dict set previous $next $best
      }
    }
  }
  if {[lsearch -exact $targets $best] < 0} {
    return {}
  }
  set path [list $best]
  while {[dict exists $previous [lindex $path 0]]} {
    set path [linsert $path 0 [dict get $previous [lindex $path 0]]]
  }
  set half [expr {[dict get $distance $best] / 2.0}]
  set walked 0.0
  lassign [centre [lindex $nodes [lindex $path 0]]] px py
  foreach node [lrange $path 1 end] {
    lassign [centre [lindex $nodes $node]] nx ny
    set step [expr {abs($nx - $px) + abs($ny - $py)}]
    if {$walked + $step >= $half} {
      set share [expr {$step > 0 ? ($half - $walked) / $step : 0.0}]
      return [list [expr {$px + $share * ($nx - $px)}] [expr {$py + $share * ($ny - $py)}] \
        [expr {2 * $half}]]
    }
    set walked [expr {$walked + $step}]
    lassign [list $nx $ny] px py
  }
  return [list $px $py [expr {2 * $half}]]
}

proc iterm_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# One repeater a flagged net, for its flagged loads, at the half-way point of
# the path to their centre
set added {}
set touched {}
set index 0
dict for {net_name loads} $flagged {
  set net [$block findNet $net_name]
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "NULL"} {
    utl::warn FLW 984 "net $net_name has no cell driver; left as it is"
    continue
  }
  set driver_master [[$driver getInst] getMaster]
  set driver_name [$driver_master getName]
  if {[regexp {^BUFx\d+f?_ASAP7_75t_\w+$} $driver_name]} {
    set cell $driver_name
  } elseif {[regexp {_ASAP7_75t_(\w+)$} $driver_name -> flavor]} {
    set cell BUFx4f_ASAP7_75t_$flavor
  } else {
    utl::error FLW 985 "no repeater for $net_name driven by $driver_name"
  }
  set pins {}
  set lx 0.0
  set ly 0.0
  set worst 0.0
  foreach load $loads {
    lassign $load iterm slew
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    lassign [iterm_centre $iterm] x y
    set lx [expr {$lx + $x / [llength $loads]}]
    set ly [expr {$ly + $y / [llength $loads]}]
    set worst [expr {max($worst, $slew)}]
  }
  lassign [iterm_centre $driver] dx dy
  set middle [guide_midpoint [guide_nodes $net] $dx $dy $lx $ly]
  if {$middle eq {}} {
    lassign [list [expr {($dx + $lx) / 2}] [expr {($dy + $ly) / 2}] 0] mx my length
    set how "straight between the pins (no guide path)"
  } else {
    lassign $middle mx my length
    set how [format "half-way along %.1f um of guides" [expr {$length / $units}]]
  }
  if {[info exists ::env(OIT_STRIP_LIST_ONLY)]} {
    utl::info FLW 987 [format "%s: %d load(s), worst %.1f ps, driver %s; %s at %.2f %.2f um, %s" \
      $net_name [llength $loads] $worst $driver_name $cell [expr {$mx / $units}] [expr {$my / $units}] $how]
    continue
  }
  set name strip_repeater_$index
  insert_buffer -buffer_cell $cell -load_pins [get_pins $pins] \
    -location [list [expr {$mx / $units}] [expr {$my / $units}]] \
    -buffer_name $name -net_name strip_repeater_net_$index
  # insert_buffer may append a number to the names it is given: the repeater
  # is found as the new driver of the first flagged load
  set new_net [[lindex $loads 0 0] getNet]
  set inst NULL
  foreach iterm [$new_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
    }
  }
  if {$new_net eq $net || $inst eq "NULL" || [[$inst getMaster] getName] ne $cell} {
    utl::error FLW 986 "insert_buffer made no repeater on $net_name"
  }
  set name [$inst getName]
  lappend added $inst
  if {[$net getSigType] eq "CLOCK"} {
    $new_net setSigType CLOCK
  }
  lappend touched $net $new_net
  utl::info FLW 987 [format "%s: %d load(s), worst %.1f ps, driver %s; %s %s at %.2f %.2f um, %s" \
    $net_name [llength $loads] $worst $driver_name $name $cell [expr {$mx / $units}] [expr {$my / $units}] $how]
  incr index
}

# Fill and decap give way near each repeater; the other cells stay where they are
source [file join [file dirname [info script]] eco_place.tcl]
set freed [eco_legalize $added STRIP_FILL_]

# Changed nets lose their wires, for the ECO stage's routing
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 989 "[llength $added] repeaters added, [llength $touched] nets to route, $freed fill and decap cells removed and the gaps filled again"
