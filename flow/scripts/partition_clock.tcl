# Partition clock pins on the routed top: the closure stage's third script
#
# Inside a partition, a register and the macro or register that it feeds take their clock
# through the partition's clock pin. Timed flat, the top's wire to that pin lies on both
# clock paths, but the timer can credit common clock path pessimism only up to a pin:
# the last common point is the top's driver, and the wire from it to the partition is
# derated early on one path and late on the other. On the top of commit 36700bc
# (2026-12-27-release-11) bank 3's clock pin hung on a 140 um wire from the repeater wire3427,
# which also drives a delay chain beside it, and flat timing read bank 3's
# clear_word[4] to u_heads/u_macro/waddr_in[4] at -0.06 ps of hold at FF (+4.39 ps in the
# bank's own run). The other banks' pins have their driver within 22 um.
#
# Each partition clock pin whose driver stands more than PIN_REACH away (along x and y,
# pin to pin) gets a BUFx12 of its own, 3 um outside the partition's edge beside the pin,
# which drives the pin alone. The long wire then ends on that buffer, ahead of the point
# where the partition's clock paths part. The old and new nets lose their wires, and the
# new net takes the old one's clock type and non-default rule. The buffer adds its own delay
# to the partition's clock: each pin's arrival at SS and FF before and after, both with every
# net estimated from its placement, goes to the log (FLW-1012, FLW-1013), and the clock ECO
# after this script reads the changed tree. Sign-off's clock, slack and crossing checks of
# the top, and the project's flat timing, judge the result.

set pin_reach 40.0
set pin_buffer BUFx12_ASAP7_75t_L

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster $pin_buffer]
if {$buffer_master eq "NULL"} {
  utl::error FLW 1012 "no master $pin_buffer"
}

proc pc_centre {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    utl::error FLW 1012 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no shape"
  }
  return [list $x $y]
}

# A partition pin's clock arrival, late at SS and early at FF, in ps (sign-off's arrival
# procedures, as the clock ECO reads them)
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
proc pc_arrival {pin_name} {
  # Arrivals are searched on demand; a slack query starts the search, as in sign-off's latencies
  sta::worst_slack_cmd max
  set pin [get_pins $pin_name]
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach {corner side} {slow max fast min} {
    set arrival ""
    dict for {key seconds} [::clock_arrival::edges $vertex rise $side] {
      if {[lindex $key 1] eq $corner} {
        set arrival [expr {$seconds * 1e12}]
      }
    }
    if {$arrival eq ""} {
      utl::error FLW 1012 "no $side arrival at $pin_name at $corner"
    }
    lappend found $arrival
  }
  return $found
}

# Arrivals before and after are both read with every net estimated from its placement: the
# routed extraction of the changed net would still name the partition pin on it
estimate_parasitics -placement
set planned {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || ![$iterm isInputSignal]} {
      continue
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      continue
    }
    lassign [pc_centre $iterm] px py
    lassign [pc_centre $driver] dx dy
    set reach [expr {(abs($px - $dx) + abs($py - $dy)) / double($units)}]
    if {$reach <= $pin_reach} {
      continue
    }
    set pin_name [$inst getName]/[[$iterm getMTerm] getName]
    lappend planned [list $inst $iterm $driver $reach $pin_name [pc_arrival $pin_name]]
  }
}

set added {}
set touched {}
foreach plan $planned {
  lassign $plan inst iterm driver reach pin_name before
  set name [$inst getName]
  set net [$iterm getNet]
  lassign [pc_centre $iterm] px py
  # Beside the pin, 3 um beyond the partition edge that it stands on
  set box [$inst getBBox]
  set gap [expr {3 * $units}]
  set sides [list \
    [list [expr {abs($px - [$box xMin])}] [expr {[$box xMin] - $gap}] $py] \
    [list [expr {abs([$box xMax] - $px)}] [expr {[$box xMax] + $gap}] $py] \
    [list [expr {abs($py - [$box yMin])}] $px [expr {[$box yMin] - $gap}]] \
    [list [expr {abs([$box yMax] - $py)}] $px [expr {[$box yMax] + $gap}]]]
  lassign [lindex [lsort -real -index 0 $sides] 0] edge x y
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_pin_$name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set new_net [odb::dbNet_create $block clknet_pin_$name]
  $new_net setSigType CLOCK
  if {[$net getNonDefaultRule] ne "NULL"} {
    $new_net setNonDefaultRule [$net getNonDefaultRule]
  }
  $iterm disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $new_net
  $iterm connect $new_net
  lappend added $buffer
  lappend touched [$net getName] [$new_net getName]
  utl::info FLW 1012 [format "%s/%s: driver %s %.1f um away; %s drives it from %.2f %.2f um" \
    $name [[$iterm getMTerm] getName] [[$driver getInst] getName] $reach [$buffer getName] \
    [expr {$x / double($units)}] [expr {$y / double($units)}]]
}

if {$added ne {}} {
  source [file join [file dirname [info script]] eco_place.tcl]
  set freed [eco_legalize $added CLOCK_PIN_FILL_]
  estimate_parasitics -placement
  foreach plan $planned {
    lassign $plan inst iterm driver reach pin_name before
    lassign $before slow_before fast_before
    lassign [pc_arrival $pin_name] slow_after fast_after
    utl::info FLW 1013 [format "%s: clock arrival %.1f to %.1f ps at SS (late), %.1f to %.1f ps at FF (early), estimated from placement" \
      $pin_name $slow_before $slow_after $fast_before $fast_after]
  }
} else {
  set freed 0
}
# The scripts after this one read every unchanged net from the routed start's extraction
read_spef $::env(RESULTS_DIR)/6_final.spef
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 1013 "[llength $added] partition clock pins given a buffer of their own, [llength [lsort -unique $touched]] nets to route, $freed fill and decap cells removed and the gaps filled again"
