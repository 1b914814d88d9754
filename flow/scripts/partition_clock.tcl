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
#
# Where the buffer takes its clock (TAP_LEVELS). By default it hangs on the pin's old net, and
# its delay then comes on top of the partition's clock. On the top of commit 0d8c1ff
# (2026-12-27-release-12) that made bank 3's clock 32 ps later at SS, and B's top and ECO 2's
# top on A missed setup by 15 ps from bank 3's sts_drop to the register block. A partition
# named in TAP_LEVELS takes its buffer's input that many buffers further up its clock path
# instead, so that the delay skipped makes up for the buffer's own. The level comes from
# routed tries, since the placement estimate of the new net was 12 to 25 ps off the routed
# figure (2026-12-27-closure-dry-3): on the route step's top, routed and read with OpenROAD's
# extraction alike (2026-12-27-tap-probe-1), bank 3's pin came at 282.0 ps at SS and 151.0 ps
# at FF without a buffer, 307.6 and 164.6 on its own net, 291.6 and 155.0 one level up and
# 267.3 and 142.1 two levels up. Two levels up is the lowest tap that does not make bank 3's
# clock later than the route step's, for which its port budgets were met. It costs hold on
# paths out of bank 3 about 9 ps at FF: the least of them read +17.7 ps in sign-off's view
# of commit 36700bc (2026-12-27-path-probe-2). A tap must be a buffer or inverter pair's
# input net with one driver inside the clock tree; anything else stops the stage (FLW-1014).

set pin_reach 40.0
set pin_buffer BUFx12_ASAP7_75t_L
set tap_levels {u_bank3 2}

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
    # The tap: the pin's own net, or the input net of the buffer that many levels up
    set tap_driver $driver
    set levels 0
    if {[dict exists $tap_levels [$inst getName]]} {
      set levels [dict get $tap_levels [$inst getName]]
    }
    for {set level 0} {$level < $levels} {incr level} {
      set up_inst [$tap_driver getInst]
      set inputs {}
      foreach up_iterm [$up_inst getITerms] {
        if {[$up_iterm isInputSignal] && [$up_iterm getNet] ne "NULL"} {
          lappend inputs $up_iterm
        }
      }
      if {[llength $inputs] != 1 || ![[$up_inst getMaster] isCore] \
            || ![string match {BUF*} [[$up_inst getMaster] getName]]} {
        utl::error FLW 1014 "$pin_name: [$up_inst getName] ([[$up_inst getMaster] getName]), level [expr {$level + 1}] up, is no clock buffer"
      }
      set up_net [[lindex $inputs 0] getNet]
      set up_drivers {}
      foreach other [$up_net getITerms] {
        if {[$other isOutputSignal]} {
          lappend up_drivers $other
        }
      }
      if {[llength $up_drivers] != 1 || [$up_net getSigType] ne "CLOCK"} {
        utl::error FLW 1014 "$pin_name: net [$up_net getName], level [expr {$level + 1}] up, has [llength $up_drivers] cell drivers and type [$up_net getSigType]"
      }
      set tap_driver [lindex $up_drivers 0]
    }
    lappend planned [list $inst $iterm $driver $reach $pin_name [pc_arrival $pin_name] \
      [$tap_driver getNet] [[$tap_driver getInst] getName] $levels]
  }
}

set added {}
set touched {}
foreach plan $planned {
  lassign $plan inst iterm driver reach pin_name before tap_net tap_name levels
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
  [$buffer findITerm A] connect $tap_net
  [$buffer findITerm Y] connect $new_net
  $iterm connect $new_net
  lappend added $buffer
  lappend touched [$net getName] [$new_net getName] [$tap_net getName]
  utl::info FLW 1012 [format "%s/%s: driver %s %.1f um away; %s drives it from %.2f %.2f um, its input on %s's output (%d levels up)" \
    $name [[$iterm getMTerm] getName] [[$driver getInst] getName] $reach [$buffer getName] \
    [expr {$x / double($units)}] [expr {$y / double($units)}] $tap_name $levels]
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
