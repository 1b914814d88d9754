# Hold repair in a ladder of delay cells, with setup kept in hand
#
# The resizer mends every hold miss of a run with one cell: of the buffers
# that it may use, the one with the most fast-corner delay per area. With
# the platform's delay cells freed that is HB4xp67_ASAP7_75t_R, 55 ps at FF
# and 138 ps at SS, whatever the miss (rsz::report_buffers_cmd, on the
# flow's two corners). It checks setup only as the path's slack against that
# cell's delay, with no margin unless one is given, and afterwards against
# the design's worst slack alone. So a miss of 3 ps got 55 ps of delay at FF
# and cost 138 ps at SS: the fourth-pass sorter's route ECO put one on
# ret1_data[170] and [171], which then missed setup at sign-off by 7.2 ps
# with +52 and +56 ps of hold at FF, and the top's quad_rgba[7] path carried
# three of them.
#
# Here the repair runs once for each delay cell, from the largest to the
# smallest, with only that delay cell allowed and with a setup margin: a
# cell goes in only where the path's setup slack at SS exceeds the cell's
# delay and the margin. What the large cells cannot mend with setup to
# spare, the small ones then do in smaller steps.
proc oit_hold_ladder {hold_margin setup_margin} {
  set delay_cells {HB4xp67 HB3xp67 HB2xp67 HB1xp67}
  foreach cell $delay_cells {
    set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
    if {$hold >= $hold_margin} {
      break
    }
    set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
    unset_dont_use [get_lib_cells */${cell}_ASAP7_75t_*]
    utl::info FLW 950 [format "hold repair with %s: hold slack %.1f ps, aim %.1f ps, setup margin %.1f ps" \
      $cell $hold $hold_margin $setup_margin]
    repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -verbose
  }
  # The delay cells stay free for the endpoints that the ladder leaves
  unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
  utl::info FLW 951 [format "hold slack after the ladder %.1f ps, setup %.1f ps" \
    [expr {[sta::worst_slack_cmd min] * 1e12}] [expr {[sta::worst_slack_cmd max] * 1e12}]]
}

# Count and delay of the delay cells and hold buffers on port paths: those
# between an input port and the first register, and between the last
# register and an output port. At the top the return paths count too, those
# that start or end at a partition's pin. Delay is the slow corner's late
# arrival from the cell's input to its output.
proc oit_port_hold_cells {label} {
  # Arrivals are searched before they are read
  sta::worst_slack_cmd max

  # The test controls fan out to every flop and start no functional path
  set sources {}
  foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ni {scan_en test_mode}} {
      lappend sources $port
    }
  }
  set sinks [all_outputs]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match oit_* [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net == "NULL" || [$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
        continue
      }
      set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
      if {$pin eq "" || [get_property $pin is_clock]} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        lappend sources $pin
      } elseif {[$iterm isInputSignal]} {
        lappend sinks $pin
      }
    }
  }
  set cells [concat [get_fanout -from $sources -only_cells -flat] [get_fanin -to $sinks -only_cells -flat]]

  set count 0
  set untimed 0
  set total 0.0
  set seen {}
  foreach cell $cells {
    set name [get_full_name $cell]
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    set master [get_property $cell ref_name]
    if {![regexp {^HB\dxp67} $master] && ![string match hold* $name]} {
      continue
    }
    set in [get_pins -quiet $name/A]
    set out [get_pins -quiet $name/Y]
    if {$in eq "" || $out eq ""} {
      continue
    }

    # A cell on an unclocked path has no arrival
    set arrivals [list [get_property $out arrival_max_rise] [get_property $in arrival_max_rise]]
    if {![string is double -strict [lindex $arrivals 0]] || ![string is double -strict [lindex $arrivals 1]]
        || abs([lindex $arrivals 0]) > 1e6 || abs([lindex $arrivals 1]) > 1e6} {
      incr untimed
      continue
    }
    set delay [expr {[lindex $arrivals 0] - [lindex $arrivals 1]}]
    set total [expr {$total + $delay}]
    incr count
  }
  utl::info FLW 952 [format "%s: %d delay cells and hold buffers on port and return paths, %.0f ps in all at SS,\
 and %d more on paths with no arrival" $label $count $total $untimed]
}
