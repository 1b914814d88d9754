# Hold repair on the routed design, from extracted parasitics
# Repair before routing works from global routing's estimates, and the
# routed bank came out with 26 hold misses at the fast corner, the worst
# by 8 ps. Here they are repaired on the extracted design, and the nets
# that the repair touched are routed again. The 3 ps margin covers the
# change that the new routing brings: repaired to zero, the bank read
# -0.8 ps after it.
# Extraction runs on a copy in a session of its own, because extract_parasitics
# drops the router's patches from the database it works on. Done in this
# session, the second routing left 642 corner-spacing errors on M2 to M4 and three wires
# that never reached the GDS.
set spef $::env(RESULTS_DIR)/5_2_route_eco.spef
set copy $::env(RESULTS_DIR)/5_2_route_eco.odb
set script $::env(RESULTS_DIR)/5_2_route_eco.tcl
proc extract_copy {copy script spef} {
  write_db $copy
  set handle [open $script w]
  puts $handle "read_db $copy"
  puts $handle "define_process_corner -ext_model_index 0 X"
  puts $handle "extract_parasitics -ext_model_file $::env(RCX_RULES)"
  puts $handle "write_spef $spef"
  close $handle
  exec openroad -no_init -exit -threads $::env(NUM_CORES) $script >@ stdout 2>@ stderr
  read_spef $spef
}
extract_copy $copy $script $spef

# The session holds the constraints that the flow wrote after the tree, with
# the port delays counted from the registers' mean clock arrival there. They
# are not sourced again: the routed mean picks another reference register,
# the new input delays replace those with the old reference pin, and OpenSTA
# then stops with ORD-2018 on the deleted pin (the top's second pass).
set_propagated_clock [all_clocks]

set hold [sta::worst_slack_cmd min]
utl::info FLW 940 [format "routed hold slack %.1f ps" [expr {$hold * 1e12}]]

# Slew repair on the extracted design, where a level asks for it
# (OIT_ROUTE_REPAIR_DESIGN). Hold buffers and the setup repair's unbuffering
# after global routing left the top with long nets over the partitions
# driven by small cells, which only the extracted wires show in full.
set repair_slew [expr {[info exists ::env(OIT_ROUTE_REPAIR_DESIGN)] && $::env(OIT_ROUTE_REPAIR_DESIGN)}]
set slew_misses [expr {$repair_slew ? [sta::max_slew_violation_count] : 0}]
utl::info FLW 943 "$slew_misses slew misses on the routed design"

# Setup repair on the extracted design, where a level asks for a margin
# (OIT_ROUTE_SETUP_MARGIN, ps). The sorter's setup came out 15 ps short
# after routing, though the repair after the tree had met it.
set setup [sta::worst_slack_cmd max]
set repair_setup [expr {[info exists ::env(OIT_ROUTE_SETUP_MARGIN)] \
  && $setup * 1e12 < $::env(OIT_ROUTE_SETUP_MARGIN)}]
utl::info FLW 945 [format "routed setup slack %.1f ps" [expr {$setup * 1e12}]]

# A level may aim hold past zero (OIT_ROUTE_HOLD_MARGIN, ps)
set hold_target [expr {[info exists ::env(OIT_ROUTE_HOLD_MARGIN)] ? $::env(OIT_ROUTE_HOLD_MARGIN) : 0}]

# Masters and locations of every cell, to find what a repair changed
proc cell_snapshot {block} {
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  return $cells
}

# Slew repair on the extracted design. It builds long-wire buffers from the
# hold delay cells even while the platform bars them: at the top one HB1xp67
# drove 44 fF at 1,045 ps of slew into the sorter's return input, and setup
# read -169 ps after the repair. Each delay cell that it adds becomes a
# BUFx4f of the same threshold. The repair keeps the level's margins
# (SLEW_MARGIN, CAP_MARGIN), because the nets that it changes are timed on
# estimates until they are routed and extracted again.
proc repair_slew_routed {block before} {
  set margins {}
  if {[info exists ::env(SLEW_MARGIN)]} {
    lappend margins -slew_margin $::env(SLEW_MARGIN)
  }
  if {[info exists ::env(CAP_MARGIN)]} {
    lappend margins -cap_margin $::env(CAP_MARGIN)
  }
  repair_design {*}$margins -verbose
  set swapped 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $before [$inst getName]] && [regexp {^HB\dxp67_ASAP7_75t_(\w+)$} $master -> flavor]} {
      $inst swapMaster [[ord::get_db] findMaster BUFx4f_ASAP7_75t_$flavor]
      incr swapped
    }
  }
  utl::info FLW 947 "$swapped delay cells from the slew repair made buffers"
}

# Nets of every new, moved or resized cell lose their wires and are routed
# again, and the design is extracted again
proc reroute_touched {block before copy script spef} {
  detailed_placement
  check_placement
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [$inst getLocation] [[$inst getMaster] getName]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net != "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire != "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  utl::info FLW 941 "[dict size $touched] nets routed again"
  global_route -end_incremental
  detailed_route {*}$::all_args
  extract_copy $copy $script $spef
}

set block [ord::get_db_block]
if {$hold * 1e12 < $hold_target || $slew_misses > 0 || $repair_setup} {
  set before [cell_snapshot $block]

  global_route -start_incremental
  if {$slew_misses > 0} {
    repair_slew_routed $block $before
  }
  unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
  if {$repair_setup} {
    repair_timing -setup -setup_margin $::env(OIT_ROUTE_SETUP_MARGIN) -verbose
  }
  # Hold in a ladder of delay cells, each placed only where the path keeps
  # OIT_HOLD_SETUP_MARGIN of setup: see the file
  source $::env(OIT_HOLD_TCL)
  oit_port_hold_cells "before the routed hold repair"
  oit_hold_ladder [expr {$hold_target + 3}] $::env(OIT_HOLD_SETUP_MARGIN)
  oit_port_hold_cells "after the routed hold repair"

  # Endpoints that the hold repair leaves
  # repair_timing can stop on an endpoint that no buffer it tries will mend
  # (RSZ-0064): the sorter kept one scan input at -1.1 ps that way. Each
  # register pin still below the target gets one delay cell of its own, where
  # its setup slack leaves 50 ps to spare.
  set delay_cell [lindex [get_lib_cells */HB1xp67_ASAP7_75t_L] 0]
  # The endpoints' names are taken first: a later timing query frees the path objects
  set endpoints {}
  foreach path [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 \
      -slack_max $hold_target] {
    lappend endpoints [get_full_name [get_property $path endpoint]]
  }
  set stuck 0
  foreach name $endpoints {
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [get_property $pin slack_max] < 50} {
      continue
    }
    insert_buffer -buffer_cell [get_name $delay_cell] -load_pins $pin \
      -buffer_name hold_endpoint_$stuck -net_name hold_endpoint_net_$stuck
    incr stuck
  }
  utl::info FLW 946 "$stuck delay cells at endpoints that the hold repair left"
  reroute_touched $block $before $copy $script $spef
  utl::info FLW 942 [format "hold slack after repair %.1f ps, setup %.1f ps" \
    [expr {[sta::worst_slack_cmd min] * 1e12}] [expr {[sta::worst_slack_cmd max] * 1e12}]]

  # The rerouted nets can come out longer than the estimate that the slew
  # repair judged them by: the fourth-pass top kept 6 of its 10 slew misses
  # that way, on return nets that detour around a bank through the strips.
  # Up to two more rounds of slew repair follow, each on the design as
  # routed and extracted.
  if {$repair_slew} {
    set misses [sta::max_slew_violation_count]
    utl::info FLW 944 "$misses slew misses after repair"
    for {set round 1} {$round <= 2 && $misses > 0} {incr round} {
      set before [cell_snapshot $block]
      global_route -start_incremental
      repair_slew_routed $block $before
      reroute_touched $block $before $copy $script $spef
      set misses [sta::max_slew_violation_count]
      utl::info FLW 948 [format "slew round %d: %d slew misses, hold %.1f ps, setup %.1f ps" $round $misses \
        [expr {[sta::worst_slack_cmd min] * 1e12}] [expr {[sta::worst_slack_cmd max] * 1e12}]]
    }
  }
}
file delete $spef $copy $script
