# Placed-database check for CI: constraints, macros and supply pins
set failures 0
proc fail {item detail} {
  global failures
  puts "FAIL $item: $detail"
  incr failures
}

source $::env(PLATFORM_TCL)
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Constraints: every warning while reading the SDC counts, since an object
# query that matches nothing is only a warning
utl::redirectStringBegin
set sdc_error [catch {read_sdc $::env(CHECK_SDC)} sdc_message]
set sdc_log [utl::redirectStringEnd]
foreach line [split $sdc_log "\n"] {
  if {[regexp {WARNING|ERROR} $line]} {
    fail sdc $line
  }
}
if {$sdc_error} {
  fail sdc "reading $::env(CHECK_SDC) stopped: $sdc_message"
}

# Endpoints and registers without a clock or a constraint, in the mode that
# the flow times. In shift mode OpenSTA passes no clock edge through an ICG
# whose SE is held at 1, so the gated registers there would all be listed.
if {$::env(CHECK_ENDPOINTS)} {
  utl::redirectStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock
  set setup_log [string trim [utl::redirectStringEnd]]
  if {$setup_log != ""} {
    foreach line [split $setup_log "\n"] {
      fail constrained $line
    }
  }
}

# Macros: placed, inside the core, on the manufacturing grid, in an
# orientation that the LEF allows, and clear of each other
set core [$block getCoreArea]
set tech [[ord::get_db] getTech]
set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach macro $macros {
  set name [$macro getName]
  set master [$macro getMaster]
  if {[lsearch -exact {PLACED LOCKED FIRM COVER} [$macro getPlacementStatus]] < 0} {
    fail macro "$name is [$macro getPlacementStatus]"
    continue
  }
  set box [$macro getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail macro "$name lies outside the core"
  }
  lassign [$macro getOrigin] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    fail macro "$name is off the manufacturing grid"
  }
  set orientation [$macro getOrient]
  if {[lsearch -exact {R90 R270 MXR90 MYR90} $orientation] >= 0 && ![$master getSymmetryR90]} {
    fail macro "$name stands in $orientation, which its LEF does not allow"
  }
  if {[lsearch -exact {MX R180} $orientation] >= 0 && ![$master getSymmetryX]} {
    fail macro "$name stands in $orientation, which its LEF does not allow"
  }
  if {[lsearch -exact {MY R180} $orientation] >= 0 && ![$master getSymmetryY]} {
    fail macro "$name stands in $orientation, which its LEF does not allow"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail macro "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}

# Standard cells legal in their rows
utl::redirectStringBegin
set placement_error [catch {check_placement -verbose} placement_message]
set placement_log [utl::redirectStringEnd]
if {$placement_error} {
  set reasons [lsearch -all -inline -regexp [split $placement_log "\n"] {WARNING|ERROR}]
  fail placement "$placement_message [join $reasons {; }]"
}

# Supply pins: each on a net of its own kind, and each net joined to the grid
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type != "POWER" && $type != "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getSigType] != $type} {
      if {$unconnected < 20} {
        fail supply "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
      incr unconnected
    }
  }
}
if {$unconnected > 20} {
  fail supply "[expr {$unconnected - 20}] more supply pins off their nets"
}
foreach net {VDD VSS} {
  # The top has no supply pins, since the bumps feed it from above
  set terminals {}
  if {[llength [[$block findNet $net] getBTerms]] == 0} {
    set terminals -dont_require_terminals
  }
  utl::redirectStringBegin
  set grid_error [catch {check_power_grid -net $net {*}$terminals} grid_message]
  set grid_log [utl::redirectStringEnd]
  if {$grid_error} {
    fail supply "$net: $grid_message"
  }
  foreach line [split $grid_log "\n"] {
    if {[regexp {WARNING|ERROR} $line]} {
      fail supply "$net: $line"
    }
  }
}

puts "check_place: [llength $macros] macros, $failures failures"
if {$failures > 0} {
  exit 1
}
