# After the clock tree: SRAM clock pins onto the register tree, then timing repair
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# The constraints again, now with the tree in place. Port delays then count
# from the mean clock arrival at the registers.
set ::clock_tree_built 1
source $::env(OIT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Whether a clock net reaches its port through buffers alone, with no clock gate
proc ungated {net} {
  while {1} {
    set driver [driver_of $net]
    if {$driver == ""} {
      return [expr {[llength [$net getBTerms]] > 0}]
    }
    if {![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
}

# Ungated buffers of the tree, with their arrival at the slow corner
set taps {}
foreach net [$block getNets] {
  if {[$net getSigType] != "CLOCK"} {
    continue
  }
  set driver [driver_of $net]
  if {$driver == "" || ![string match BUF* [[$driver getMaster] getName]] || ![ungated $net]} {
    continue
  }
  set arrival [get_property [get_pins [$driver getName]/Y] arrival_max_rise]
  lappend taps [list $driver $net $arrival]
}
if {[llength $::sram_clock_pins] > 0 && [llength $taps] == 0} {
  utl::error FLW 931 "no ungated buffer found in the clock tree"
}

# Each SRAM gets a buffer of its own beside its clock pin, fed from the tree
# buffer whose arrival, with the new buffer and its wire, comes nearest to
# 10 ps before the registers' mean. That keeps the SRAM inputs' hold repair
# short, and costs their setup paths as little. Joined straight to the
# nearest leaf, the long wire to the 25 fF pin put some SRAMs 60 ps after
# the registers, and hold repair ran out of buffers on their inputs.
set target [expr {[mean_clock_arrival core_clk slow] - 10.0}]
set buffer_delay 25.0
set wire_delay_per_um 0.5
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name
  set macro [$block findInst $inst_name]
  set iterm [$macro findITerm $pin_name]
  lassign [$iterm getAvgXY] found pin_x pin_y

  set best ""
  foreach tap $taps {
    lassign $tap driver net arrival
    lassign [$driver getLocation] x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($units)}]
    set estimate [expr {$arrival + $buffer_delay + $wire_delay_per_um * $distance}]
    set miss [expr {abs($estimate - $target)}]
    if {$best == "" || $miss < $best_miss} {
      set best $net
      set best_miss $miss
      set best_estimate $estimate
    }
  }

  set name [string map {/ _ . _ [ _ ] _ \\ {}} "${inst_name}_${pin_name}"]
  set buffer [odb::dbInst_create $block $buffer_master "clkbuf_sram_$name"]
  set net [odb::dbNet_create $block "clknet_sram_$name"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $net
  $iterm connect $net

  # Beside the pin, outside the macro edge that carries it
  set box [$macro getBBox]
  if {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax])} {
    set x [expr {[$box xMin] - [$buffer_master getWidth] - 2 * $units}]
  } else {
    set x [expr {[$box xMax] + 2 * $units}]
  }
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  utl::info FLW 932 [format "%s/%s fed from %s, estimated %.0f ps against %.0f" $inst_name $pin_name \
    [$best getName] $best_estimate $target]
}

# Far clock sinks
# The tree builder hangs some lone registers and clock gates on a branch
# buffer far from them, and at the top one such wire of 140 um gave a
# register 352 ps of clock slew. Where a level sets OIT_CLOCK_REACH (um),
# sinks farther than that from their tree buffer get a buffer of their own,
# at the middle of each group of them.
if {[info exists ::env(OIT_CLOCK_REACH)]} {
  set reach [expr {$::env(OIT_CLOCK_REACH) * $units}]
  set far_buffers 0
  foreach net [$block getNets] {
    if {[$net getSigType] != "CLOCK"} {
      continue
    }
    set driver [driver_of $net]
    if {$driver == "" || ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    lassign [$driver getLocation] driver_x driver_y
    set far {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$iterm isOutputSignal] || [$master isBlock] || [string match BUF* [$master getName]] \
          || [string match INV* [$master getName]]} {
        continue
      }
      lassign [$inst getLocation] x y
      if {abs($x - $driver_x) + abs($y - $driver_y) > $reach} {
        lappend far [list $x $y [$inst getName]/[[$iterm getMTerm] getName] $iterm]
      }
    }
    while {[llength $far] > 0} {
      lassign [lindex $far 0] first_x first_y
      set group {}
      set rest {}
      foreach sink $far {
        lassign $sink x y
        if {abs($x - $first_x) + abs($y - $first_y) <= $reach / 2} {
          lappend group $sink
        } else {
          lappend rest $sink
        }
      }
      set far $rest
      set sum_x 0
      set sum_y 0
      set pins {}
      foreach sink $group {
        lassign $sink x y pin iterm
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        lappend pins [get_pins $pin]
      }
      set location [list [expr {$sum_x / [llength $group] / double($units)}] \
        [expr {$sum_y / [llength $group] / double($units)}]]
      insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins $pins \
        -location $location -buffer_name clkbuf_far_$far_buffers -net_name clknet_far_$far_buffers
      [[lindex $group 0 3] getNet] setSigType CLOCK
      incr far_buffers
    }
  }
  utl::info FLW 937 "$far_buffers buffers for clock sinks beyond $::env(OIT_CLOCK_REACH) um"
}

# Port registers against their mean
# Sign-off holds the registers on port paths within 50 ps of their mean clock
# arrival at every corner, and the top's tree clocked the input stage's
# credit registers 69 ps before that mean at SS (third pass). Where a level
# sets OIT_PORT_SKEW (ps), each port register that the tree clocks earlier
# than the mean by more than that is delayed: the early registers of one
# clock net move behind a buffer of their own, at their centre, in rounds
# until none is left or five rounds have run. A register later than the mean
# by more than that moves up the tree once, from its leaf onto the net that
# drives the leaf's buffer, where that net's driver is a buffer or a clock
# gate within 40 um of the register.
if {[info exists ::env(OIT_PORT_SKEW)]} {
  set skew_limit [expr {$::env(OIT_PORT_SKEW) * 1e-12}]
  # Held constant at sign-off in both modes, so they start no port path there
  set held_ports {scan_en test_mode}
  # Names of the register clock pins that start or end a path to a port
  proc port_registers {held_ports} {
    set clock_pins {}
    foreach pin [all_registers -clock_pins] {
      dict set clock_pins [get_full_name [get_cells -of_objects $pin]] [get_full_name $pin]
    }
    set found {}
    foreach port [all_inputs -no_clocks] {
      if {[get_full_name $port] in $held_ports} {
        continue
      }
      foreach pin [get_fanout -from $port -endpoints_only -flat] {
        # Output ports end some of these paths, and have no cell
        if {[catch {get_full_name [get_cells -of_objects $pin]} cell]} {
          continue
        }
        if {[dict exists $clock_pins $cell]} {
          dict set found [dict get $clock_pins $cell] 1
        }
      }
    }
    foreach port [all_outputs] {
      foreach pin [get_fanin -to $port -startpoints_only -flat] {
        if {[catch {get_full_name [get_cells -of_objects $pin]} cell]} {
          continue
        }
        if {[dict exists $clock_pins $cell] && [dict get $clock_pins $cell] eq [get_full_name $pin]} {
          dict set found [get_full_name $pin] 1
        }
      }
    }
    return $found
  }
  set ports [port_registers $held_ports]
  utl::info FLW 960 "[dict size $ports] port registers"
  set port_buffers 0
  set moved {}
  for {set round 0} {$round < 5} {incr round} {
    estimate_parasitics -placement
    # Hardened partitions are clocked early on purpose, by their insertion
    # delay, and are no port registers; the timer counts them as registers
    set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk]
    set times {}
    dict for {pin corners} $latencies {
      if {[dict exists $ports [get_full_name $pin]]} {
        dict set times $pin [dict get $corners slow]
      }
    }
    set values [dict values $times]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set early {}
    set late {}
    dict for {pin time} $times {
      if {$time < $mean - $skew_limit} {
        set iterm [sta::sta_to_db_pin $pin]
        dict lappend early [[$iterm getNet] getName] [list $pin $iterm]
      } elseif {$time > $mean + $skew_limit} {
        lappend late [sta::sta_to_db_pin $pin]
      }
    }
    utl::info FLW 958 [format "port registers round %d: %d, mean %.1f ps at SS, %d early on %d clock nets, %d late" \
      $round [llength $values] [expr {$mean * 1e12}] [tcl::mathop::+ 0 {*}[lmap {net pins} $early {llength $pins}]] \
      [dict size $early] [llength $late]]
    dict for {net_name sinks} $early {
      set pins {}
      set sum_x 0
      set sum_y 0
      foreach sink $sinks {
        lassign $sink pin iterm
        lassign [[$iterm getInst] getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        lappend pins $pin
      }
      set location [list [expr {$sum_x / [llength $pins] / double($units)}] \
        [expr {$sum_y / [llength $pins] / double($units)}]]
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pins -location $location \
        -buffer_name clkbuf_port_$port_buffers -net_name clknet_port_$port_buffers
      [[lindex $sinks 0 1] getNet] setSigType CLOCK
      incr port_buffers
    }
    # Then the late ones, with the parasitics estimated again at the next round
    set raised 0
    foreach iterm $late {
      set inst [$iterm getInst]
      set leaf_driver [driver_of [$iterm getNet]]
      if {[dict exists $moved [$inst getName]] || $leaf_driver == "" \
          || ![string match BUF* [[$leaf_driver getMaster] getName]]} {
        continue
      }
      set parent [[$leaf_driver findITerm A] getNet]
      set parent_driver [driver_of $parent]
      if {$parent_driver == "" || ![regexp {^(BUF|ICG)} [[$parent_driver getMaster] getName]]} {
        continue
      }
      lassign [$inst getLocation] x y
      lassign [$parent_driver getLocation] driver_x driver_y
      if {abs($x - $driver_x) + abs($y - $driver_y) > 40 * $units} {
        continue
      }
      set leaf [$iterm getNet]
      $iterm disconnect
      $iterm connect $parent
      dict set moved [$inst getName] 1
      incr raised
      # A leaf buffer left with no load goes
      if {[llength [$leaf getITerms]] == 1} {
        odb::dbInst_destroy $leaf_driver
        odb::dbNet_destroy $leaf
      }
    }
    if {[dict size $early] == 0 && $raised == 0} {
      break
    }
  }
  utl::info FLW 959 "$port_buffers buffers delay early port registers, [dict size $moved] late ones moved up"
}

detailed_placement
estimate_parasitics -placement
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name
  set arrival [get_property [get_pins $inst_name/$pin_name] arrival_max_rise]
  utl::info FLW 933 [format "%s/%s clocked at %.0f ps, registers' mean %.0f ps" $inst_name $pin_name \
    $arrival [mean_clock_arrival core_clk slow]]
}

# Setup and hold repair
# The platform bars every xp cell, the hold delay cells among them. Scan
# paths from one flop to the next need one delay each, and with buffers
# alone hold repair ran out of its buffer allowance.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

# A level whose routed setup came out a few ps short of the flow's own figure
# asks here for a margin on the repair after the tree (OIT_SETUP_MARGIN, ps).
# The floorplan's repair keeps the platform's zero.
if {[info exists ::env(OIT_SETUP_MARGIN)]} {
  set ::env(SETUP_SLACK_MARGIN) $::env(OIT_SETUP_MARGIN)
}
repair_timing_helper -setup

# Hold in a ladder of delay cells, each placed only where the path keeps
# OIT_HOLD_SETUP_MARGIN of setup: see the file
source $::env(OIT_HOLD_TCL)
oit_port_hold_cells "before the hold repair after the tree"
oit_hold_ladder $::env(HOLD_SLACK_MARGIN) $::env(OIT_HOLD_SETUP_MARGIN)
oit_port_hold_cells "after the hold repair after the tree"
detailed_placement
check_placement
estimate_parasitics -placement
report_metrics 4 "cts repair" true false

global_connect
