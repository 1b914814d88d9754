# Vt share of a level's standard cells, held to the specification's 32% SLVT limit
read_db $::env(ODB_FILE)
set block [ord::get_db_block]

set flavors {L LVT R RVT SL SLVT}
foreach {suffix name} $flavors {
  set count($name) 0
}
set unknown {}
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  set area [expr {[$master getWidth] * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {$type != "CORE" && ![string match CORE_TIE* $type]} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> suffix]} {
    lappend unknown [$master getName]
    continue
  }
  incr count([dict get $flavors $suffix])
}

if {[llength $unknown] > 0} {
  puts "FAIL cells without a known Vt: [lsort -unique $unknown]"
  exit 1
}
set total [expr {$count(LVT) + $count(RVT) + $count(SLVT)}]
if {$total == 0} {
  puts "FAIL no standard cells in $::env(ODB_FILE)"
  exit 1
}

puts "design [$block getName]"
puts "cells $total"
foreach name {LVT RVT SLVT} {
  puts [format "%-4s %6d  %5.1f%%" $name $count($name) [expr {100.0 * $count($name) / $total}]]
}

# Utilization as the specification counts it: cells and macros over the core, taps and fill left out
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy]}]
set um2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
puts [format "cell area %.0f um2, macro area %.0f um2, core %.0f um2, utilization %.1f%%" \
  [expr {$cell_area / $um2}] [expr {$macro_area / $um2}] [expr {$core_area / $um2}] \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

set share [expr {100.0 * $count(SLVT) / $total}]
if {$share > 32.0} {
  puts [format "FAIL SLVT is %.1f%% of the cells, above 32%%" $share]
  exit 1
}
puts [format "PASS SLVT is %.1f%% of the cells" $share]
