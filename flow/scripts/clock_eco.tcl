# Clock ECO on the routed top: the closure stage's fourth script
#
# The port budgets count from the mean clock arrival of the top's core clock
# registers (*Painswick-OIT resolver integration*, section Port budgets), and
# sign-off holds the registers on port paths within 5% of the period of that
# mean at every corner, and every register clock pin to 60 ps of slew at TT.
# The tree builder balances its own branches, but clock gates and far
# buffers leave some port registers late: on the top rebuilt from an empty
# build folder, sign-off's clock check read 45 of 590 port registers over at
# SS (the pixel output stage's 42 registers behind its second clock gate at
# about 589 ps, against a mean of 529.6 ps; the head of scan chain 12, three
# buffers below the first clock gate, at 631.9 ps; two registers on far
# buffers at 586 ps), and one register clock pin at 125 ps of slew at TT.
#
# The moves are read from the database that the script runs on, not named:
#   1. Latencies of every core clock register at SS and FF, from the flow's
#      extraction of the routed top (read by the strip repeaters, the closure
#      stage's first script), and their mean at each corner.
#   2. The port registers (found as in the flow's step after the tree), and
#      those more than OIT_PORT_SKEW late of the mean at some corner, or
#      more than EARLY_REACH early; also the register clock pins over
#      CLOCK_SLEW_SS at SS.
#   3. For each of these registers the options are the register alone and
#      each point of its clock path up to its nearest gate, at most MAX_LEVELS
#      cells up, below which every port register is late too, no partition is
#      clocked, and the latencies spread by no more than the skew limit. An
#      option below a gate takes its tap inside that gate's branch, so that
#      gated registers stay gated; a gate or an ungated option takes an
#      ungated buffer of the same clock. A register over the slew limit moves
#      alone and keeps its arrival; an early one moves alone.
#   4. For each option the tap and number of new BUFx12 stages (0 to
#      MAX_STAGES, each stage's wire at most SEGMENT_REACH, none only on a
#      buffer's net within DIRECT_REACH) whose predicted arrival brings its
#      port registers' spread round the mean. The option that leaves them
#      nearest the mean wins. STAGE_DELAY and WIRE_DELAY (21 ps a stage and
#      0.5 ps/um) are fitted to the routed closure of the clean top
#      (2026-12-25-release-3), where the moved registers' clock came 9 to
#      67 ps later than the placement estimate of the new nets said; see the
#      closure records. A register joined straight to a clock gate's output
#      24 um away read 79 ps of slew at SS in a trial, so a gate's net always
#      gets a stage.
#   5. The moves are then measured: the new nets estimated from their
#      placement, every other net from the extraction. The log gives each
#      move's predicted and estimated change, the port registers' worst
#      distance from the mean at each corner, and any register clock pin
#      still over CLOCK_SLEW_SS.
#   6. Hold: the paths to and from the registers that moved are read before
#      and after the moves, by start and end. The slack after is the lower of
#      the estimate's and the routed slack before plus the predicted shifts at
#      FF. An end that the moves brought under HOLD_MARGIN, plus the
#      predicted change of the pair's skew, gets HB4xp67 cells (about 55 ps each
#      at FF and 138 ps at SS, as in the flow's hold ladder), only where its
#      setup slack at SS keeps SETUP_KEEP after them.
# CLOCK_SLEW_SS is 70 ps at SS for sign-off's 60 ps at TT: on the clean top,
# the three pins that sign-off found over 60 ps at TT read 85.9 to 127.7 ps
# at SS, and two at 62.4 ps at SS were under the limit at TT. Moving those
# two for slew, with nothing to gain, cost them 32 ps of clock and hold.
# The tree's other sinks keep their drivers; a leaf buffer left with no load
# goes. The nets that lose or gain a sink lose their wires and are routed
# again by the ECO stage (eco/eco_stage.tcl), and sign-off's clock check on
# the routed result decides.
#
# The edits run with the routed top loaded and the incremental global route
# open. Every mover, tap, prediction, estimate and delay cell goes to the
# log (FLW-0956 to FLW-0966).

set clock_buffer BUFx12_ASAP7_75t_L
set hold_cell HB4xp67_ASAP7_75t_R
# ps, ps per um and um, at SS
set stage_delay 21.0
set wire_delay 0.5
# A new chain's delay at FF against its delay at SS
set chain_fast 0.53
set tap_reach 150.0
set segment_reach 70.0
set direct_reach 20.0
set max_stages 4
set clock_slew_ss 70.0
set hold_margin 15.0
set hold_cell_fast 55.0
set hold_cell_slow 138.0
set setup_keep 40.0
set skew_limit $::env(OIT_PORT_SKEW)
# Early port registers are many (348 beyond OIT_PORT_SKEW on the top of commit 3ce0e39), and
# sign-off holds them to 50 ps (5% of the period): only those beyond EARLY_REACH move
set early_reach 45.0
set held_ports {scan_en test_mode}

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
foreach cell [list $clock_buffer $hold_cell] {
  if {[[ord::get_db] findMaster $cell] eq "NULL"} {
    utl::error FLW 950 "no master $cell"
  }
}
set master [[ord::get_db] findMaster $clock_buffer]
set hold_master [[ord::get_db] findMaster $hold_cell]

# The timing view: the routed top's own constraints, as the stage loaded
# them, and its extraction (read once in the stage)
# Sourcing the flow's SDC again would replace input delays that have a
# reference pin, and OpenSTA keeps a dangling pointer to each one it
# replaces. The arrival search then stopped on it in two of three clean
# closures (ORD-2018), whenever the register nearest the mean was another
# than at the route step. Only the sign-off's arrival procedures are read.
if {[llength [all_clocks]] == 0} {
  utl::error FLW 949 "no clocks in the session: the clock ECO runs on the routed top with its constraints loaded"
}
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
if {![info exists ::eco_spef_read]} {
  set spef $::env(RESULTS_DIR)/6_final.spef
  if {![file exists $spef]} {
    utl::error FLW 980 "no extraction $spef of the routed start"
  }
  read_spef $spef
  set ::eco_spef_read 1
}
set corners {slow fast}

proc ce_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
proc ce_is_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}
proc ce_is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}
proc ce_in {inst} {
  return [$inst findITerm [expr {[ce_is_gate $inst] ? "CLK" : "A"}]]
}
proc ce_out {inst} {
  return [$inst findITerm [expr {[ce_is_gate $inst] ? "GCLK" : "Y"}]]
}
# Pin names as the timer writes them: odb keeps a register's bit index escaped
proc ce_pin_name {iterm} {
  return [string map {\\[ [ \\] ]} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}
proc ce_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
# Latencies of every core clock register at each corner, in ps; hardened
# partitions are clocked early on purpose and are no registers here
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [[$inst getMaster] getName]
  }
}
set latency {}
dict for {pin by_corner} [dict get [::clock_arrival::latencies [lsort -unique $macros]] core_clk] {
  dict set latency [get_full_name $pin] [dict map {corner seconds} $by_corner {expr {$seconds * 1e12}}]
}
set mean {}
foreach corner $corners {
  if {![dict exists [lindex $latency 1] $corner]} {
    utl::error FLW 951 "clock ECO needs the corner $corner; the latencies have [dict keys [lindex $latency 1]]"
  }
  set values [lmap {pin by_corner} $latency {dict get $by_corner $corner}]
  dict set mean $corner [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Port registers, as the flow's step after the tree finds them
set clock_pins {}
foreach pin [all_registers -clock_pins] {
  dict set clock_pins [get_full_name [get_cells -of_objects $pin]] [get_full_name $pin]
}
set ::ce_register_pins {}
dict for {cell pin} $clock_pins {
  dict set ::ce_register_pins $pin 1
}
set port_registers {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] in $held_ports} {
    continue
  }
  foreach pin [get_fanout -from $port -endpoints_only -flat] {
    if {[catch {get_full_name [get_cells -of_objects $pin]} cell]} {
      continue
    }
    if {[dict exists $clock_pins $cell]} {
      dict set port_registers [dict get $clock_pins $cell] 1
    }
  }
}
foreach port [all_outputs] {
  foreach pin [get_fanin -to $port -startpoints_only -flat] {
    if {[catch {get_full_name [get_cells -of_objects $pin]} cell]} {
      continue
    }
    if {[dict exists $clock_pins $cell] && [dict get $clock_pins $cell] eq [get_full_name $pin]} {
      dict set port_registers [get_full_name $pin] 1
    }
  }
}
set port_registers [dict filter $port_registers script {pin one} {dict exists $latency $pin}]

# Late and early port registers, by their distance from the mean at each corner
set late {}
set early 0
set too_early {}
set worst_before 0.0
dict for {pin one} $port_registers {
  set over 0.0
  set under 0.0
  foreach corner $corners {
    set off [expr {[dict get $latency $pin $corner] - [dict get $mean $corner]}]
    set worst_before [expr {max($worst_before, abs($off))}]
    set over [expr {max($over, $off)}]
    set under [expr {max($under, -$off)}]
    if {$off < -$skew_limit} {
      incr early
    }
  }
  if {$over > $skew_limit} {
    dict set late $pin $over
  } elseif {$under > $early_reach} {
    dict set too_early $pin $under
  }
}
utl::info FLW 956 [format "clock ECO: %d registers, mean %.1f ps at SS and %.1f ps at FF; %d port registers, %d late and %d early by more than %.0f ps at some corner, worst %.1f ps off; %d early by more than %.0f ps" \
  [dict size $latency] [dict get $mean slow] [dict get $mean fast] [dict size $port_registers] [dict size $late] $early $skew_limit $worst_before [dict size $too_early] $early_reach]

# Register clock pins over the slew limit at SS
set slow_pins {}
dict for {pin by_corner} $latency {
  set slew [expr {[get_property [get_pins $pin] slew_max] }]
  if {$slew > $clock_slew_ss} {
    dict set slow_pins $pin $slew
  }
}
utl::info FLW 957 [format "%d register clock pins over %.0f ps of slew at SS" [dict size $slow_pins] $clock_slew_ss]

# The clock path above a register clock pin: the cells from its leaf driver
# up to the last cell below the clock port
proc ce_path_up {iterm} {
  set path {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [ce_driver $net]
    if {$driver eq ""} {
      break
    }
    lappend path $driver
    set net [[ce_in $driver] getNet]
  }
  return $path
}
# Register clock pins below a cell of the tree (or the pin itself)
proc ce_sinks {node} {
  if {[catch {$node getInst}] == 0} {
    return [list [ce_pin_name $node]]
  }
  set found {}
  set net [[ce_out $node] getNet]
  if {$net eq "NULL"} {
    return {}
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[ce_is_gate $inst] && [[$iterm getMTerm] getName] eq "CLK" || [ce_is_buffer $inst]} {
      lappend found {*}[ce_sinks $inst]
    } elseif {[[$inst getMaster] isBlock] || [dict exists $::ce_register_pins [ce_pin_name $iterm]]} {
      # Registers and partitions; the tree's dummy loads are neither
      lappend found [ce_pin_name $iterm]
    }
  }
  return $found
}
# Nets of the tree below a cell, the cell's own output net included
proc ce_nets_below {inst} {
  set net [[ce_out $inst] getNet]
  set found [list $net]
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {[$iterm isInputSignal] && ([ce_is_buffer $load] || ([ce_is_gate $load] && [[$iterm getMTerm] getName] eq "CLK"))} {
      lappend found {*}[ce_nets_below $load]
    }
  }
  return $found
}
proc ce_iterm_of {pin_name} {
  set at [string last / $pin_name]
  set inst_name [string map {[ \\[ ] \\]} [string range $pin_name 0 [expr {$at - 1}]]]
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    utl::error FLW 951 "no instance for $pin_name"
  }
  return [$inst findITerm [string range $pin_name [expr {$at + 1}] end]]
}

# Taps: ungated buffers of the tree, by the clock port above them, and each
# gate's branch
proc ce_root {net} {
  while {1} {
    set driver [ce_driver $net]
    if {$driver eq ""} {
      set ports [$net getBTerms]
      return [expr {[llength $ports] > 0 ? [[lindex $ports 0] getName] : ""}]
    }
    set net [[ce_in $driver] getNet]
  }
}
proc ce_ungated {net} {
  while {1} {
    set driver [ce_driver $net]
    if {$driver eq ""} {
      return [expr {[llength [$net getBTerms]] > 0}]
    }
    if {![ce_is_buffer $driver]} {
      return 0
    }
    set net [[ce_in $driver] getNet]
  }
}
set ungated_taps {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [ce_driver $net]
  if {$driver ne "" && [ce_is_buffer $driver] && [ce_ungated $net]} {
    dict lappend ungated_taps [ce_root $net] $net
  }
}

# The best tap for a mover (a register clock pin, a buffer or a gate): the
# tap and number of stages whose predicted arrival at the mover's input
# comes nearest to the wanted one, each stage's wire at most SEGMENT_REACH.
# Returns {residual tap stages predicted distance tap_arrival shift input
# wanted registers port_registers}, where
# the residual is the farthest that a port register below the mover would
# then stand from the mean (for a mover with none, the change of arrival).
proc ce_plan {mover domain} {
  upvar #0 units units block block latency latency port_registers port_registers mean mean \
    ungated_taps ungated_taps stage_delay stage_delay wire_delay wire_delay tap_reach tap_reach \
    segment_reach segment_reach direct_reach direct_reach max_stages max_stages chain_fast chain_fast
  set is_pin [expr {[catch {$mover getInst}] == 0}]
  set mover_inst [expr {$is_pin ? [$mover getInst] : $mover}]
  set mover_in [expr {$is_pin ? $mover : [ce_in $mover]}]
  set in_slow [get_property [get_pins [ce_pin_name $mover_in]] arrival_max_rise]
  set in_fast [get_property [get_pins [ce_pin_name $mover_in]] arrival_min_rise]
  set sinks [ce_sinks $mover]
  set offsets {}
  foreach sink $sinks {
    if {[dict exists $port_registers $sink]} {
      lappend offsets [expr {[dict get $latency $sink slow] - $in_slow}]
    }
  }
  if {$offsets eq {}} {
    set wanted $in_slow
  } else {
    set wanted [expr {[dict get $mean slow] - ([tcl::mathfunc::max {*}$offsets] + [tcl::mathfunc::min {*}$offsets]) / 2.0}]
  }
  set old_net [$mover_in getNet]
  set below [expr {$is_pin ? {} : [ce_nets_below $mover]}]
  if {$domain eq ""} {
    set root [ce_root $old_net]
    set candidates [expr {[dict exists $ungated_taps $root] ? [dict get $ungated_taps $root] : {}}]
  } else {
    set candidates [ce_nets_below $domain]
  }
  lassign [ce_centre $mover_inst] mx my
  set best ""
  foreach net $candidates {
    if {$net eq $old_net || [lsearch -exact $below $net] >= 0} {
      continue
    }
    set driver [ce_driver $net]
    set tap_slow [get_property [get_pins [ce_pin_name [ce_out $driver]]] arrival_max_rise]
    lassign [ce_centre $driver] tx ty
    set distance [expr {(abs($tx - $mx) + abs($ty - $my)) / double($units)}]
    if {$distance > $tap_reach} {
      continue
    }
    # No new stage only on a buffer's net: a clock gate's output drives weakly
    set fewest [expr {$distance <= $direct_reach && [ce_is_buffer $driver] ? 0 : int(ceil($distance / $segment_reach))}]
    for {set stages $fewest} {$stages <= $max_stages} {incr stages} {
      set predicted [expr {$tap_slow + $stages * $stage_delay + $wire_delay * $distance}]
      set score [expr {abs($predicted - $wanted) + 2.0 * $stages}]
      if {$best eq "" || $score < [lindex $best 0]} {
        set best [list $score $net $stages $predicted $distance $tap_slow]
      }
    }
  }
  if {$best eq ""} {
    return ""
  }
  lassign $best score net stages predicted distance tap_slow
  set shift [expr {$predicted - $in_slow}]
  set tap_fast [get_property [get_pins [ce_pin_name [ce_out [ce_driver $net]]]] arrival_min_rise]
  set shift_fast [expr {$tap_fast + $chain_fast * ($predicted - $tap_slow) - $in_fast}]
  if {$offsets eq {}} {
    set residual [expr {abs($shift)}]
  } else {
    set residual 0.0
    foreach offset $offsets {
      set residual [expr {max($residual, abs($predicted + $offset - [dict get $mean slow]))}]
    }
  }
  return [list $residual $net $stages $predicted $distance $tap_slow $shift $in_slow $wanted [llength $sinks] [llength $offsets] $shift_fast]
}

# Movers: for each flagged register, the options are the register alone and
# each point of its clock path, at most MAX_LEVELS cells up and never past its
# nearest gate, below which every port register is late, no partition is
# clocked, and the registers' latencies at SS spread by no more than the skew
# limit, so that the whole branch can move as one. The option whose best tap
# leaves its port registers nearest the mean wins; within 5 ps, the lower
# one. Registers behind a gate stay behind it: an option below a gate takes
# its tap inside that gate's branch. A register over the slew limit moves
# alone.
set max_levels 4
set movers {}
foreach pin [lsort -unique [concat [dict keys $late] [dict keys $slow_pins] [dict keys $too_early]]] {
  set iterm [ce_iterm_of $pin]
  set gate ""
  set path [ce_path_up $iterm]
  foreach cell $path {
    if {[ce_is_gate $cell]} {
      set gate $cell
      break
    }
  }
  set options [list $iterm]
  if {![dict exists $slow_pins $pin] && ![dict exists $too_early $pin]} {
    set level 0
    foreach cell $path {
      if {(![ce_is_gate $cell] && ![ce_is_buffer $cell]) || [incr level] > $max_levels} {
        break
      }
      set ok 1
      set times {}
      foreach sink [ce_sinks $cell] {
        if {[[[[ce_iterm_of $sink] getInst] getMaster] isBlock]
            || ([dict exists $port_registers $sink] && ![dict exists $late $sink])} {
          set ok 0
          break
        }
        if {[dict exists $latency $sink]} {
          lappend times [dict get $latency $sink slow]
        }
      }
      if {!$ok || $times eq {}
          || [tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times] > $skew_limit} {
        break
      }
      lappend options $cell
      if {$cell eq $gate} {
        break
      }
    }
  }
  set chosen ""
  foreach option $options {
    set domain [expr {$gate ne "" && $option ne $gate ? $gate : ""}]
    set result [ce_plan $option $domain]
    if {$result ne "" && ($chosen eq "" || [lindex $result 0] < [lindex $chosen 1 0] - 5.0)} {
      set chosen [list $option $result $path]
    }
  }
  if {$chosen eq ""} {
    utl::warn FLW 958 "$pin: no tap within $tap_reach um; left as it is"
    continue
  }
  lassign $chosen option result
  set now [expr {[dict exists $late $pin] ? [dict get $late $pin] : ([dict exists $too_early $pin] ? [dict get $too_early $pin] : 1e9)}]
  if {[lindex $result 0] >= $now} {
    utl::warn FLW 958 [format "%s: no tap improves on %.1f ps from the mean; left as it is" $pin $now]
    continue
  }
  dict set movers $option $chosen
}
# A mover below another one goes with it
set nested {}
dict for {mover entry} $movers {
  foreach cell [lindex $entry 2] {
    if {$cell ne $mover && [dict exists $movers $cell]} {
      lappend nested $mover
    }
  }
}
foreach mover [lsort -unique $nested] {
  dict unset movers $mover
}

# The plan, on the routed timing
set plan {}
set shifts {}
dict for {mover entry} $movers {
  lassign $entry option result
  lassign $result residual tap_net stages predicted distance tap_slow shift in_slow wanted count ports shift_fast
  set is_pin [expr {[catch {$mover getInst}] == 0}]
  set mover_in [expr {$is_pin ? $mover : [ce_in $mover]}]
  set mover_name [expr {$is_pin ? [ce_pin_name $mover] : [$mover getName]}]
  # A tap whose own arrival another move changes
  dict for {other unused} $movers {
    if {$other ne $mover && [catch {$other getInst}] != 0 && [lsearch -exact [ce_nets_below $other] $tap_net] >= 0} {
      utl::warn FLW 958 "$mover_name taps [$tap_net getName], below the mover [$other getName]"
    }
  }
  set sinks [ce_sinks $mover]
  dict set plan $mover [list $mover_in $mover_name $tap_net $stages $shift $sinks]
  dict set shifts $mover_name [list $shift $sinks $shift_fast]
  utl::info FLW 959 [format "move %d: %s (%d registers, %d on ports) at %.1f ps, wanted %.1f ps: from %s (%.1f ps, %.1f um) with %d stage(s), predicted %.1f ps (%+.1f ps, %+.1f ps at FF), port registers then at most %.1f ps from the mean" \
    [expr {[dict size $plan] - 1}] $mover_name $count $ports $in_slow $wanted \
    [$tap_net getName] $tap_slow $distance $stages $predicted $shift $shift_fast $residual]
}

# Paths to and from the registers that move, read on the routed top's
# timing before the moves and again after them: for each end, the worst
# hold slack at FF and setup slack at SS of those paths
set moved_insts {}
dict for {name entry} $shifts {
  lassign $entry shift sinks shift_fast
  foreach sink $sinks {
    if {[dict exists $latency $sink]} {
      dict set moved_insts [file dirname $sink] 1
    }
  }
}
proc ce_path_view {moved_insts} {
  upvar #0 clock_pins clock_pins
  set view {}
  dict for {inst one} $moved_insts {
    if {![dict exists $clock_pins $inst]} {
      utl::error FLW 951 "$inst moves but is no register"
    }
    foreach {side corner} {min fast max slow} {
      # Each search frees the paths of the one before, so each is read at once
      foreach way {-from -to} {
        set through [expr {$way eq "-from" ? [get_pins [dict get $clock_pins $inst]] : [get_cells $inst]}]
        foreach path [find_timing_paths -path_delay $side -corner $corner $way $through \
            -group_path_count 1000 -endpoint_path_count 1] {
          set end_pin [get_full_name [get_property $path endpoint]]
          set start_pin [get_full_name [get_property $path startpoint]]
          set slack [get_property $path slack]
          # By start and end: the moves shift each pair's two clocks
          set key [list $side $end_pin $start_pin]
          if {![dict exists $view $key] || $slack < [dict get $view $key]} {
            dict set view $key $slack
          }
        }
      }
    }
  }
  return $view
}
set view_before [ce_path_view $moved_insts]

# Input ports' hold on the routed timing before the moves. The flow's constraints count the
# input delays from the clock pin of the register that stood nearest the mean at the route
# step; sign-off counts them from the one nearest the mean of the closed top, and on the
# closure of commit 5eaf36f it read the quad inputs' hold 12 ps worse than this view
# (-8.5 ps at FF, against +3.4 ps here before the moves). Each end of an input path under
# INPUT_HOLD_MARGIN here gets delay cells, as the ends that the moves cut do.
set input_hold_margin 25.0
set input_hold {}
foreach path [find_timing_paths -path_delay min -corner fast -from [all_inputs] \
    -group_path_count 5000 -endpoint_path_count 1 -slack_max $input_hold_margin] {
  set end_pin [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  if {![dict exists $input_hold $end_pin] || $slack < [dict get $input_hold $end_pin]} {
    dict set input_hold $end_pin $slack
  }
}
utl::info FLW 925 [format "%d ends of input paths under %.0f ps of hold at FF before the moves" \
  [dict size $input_hold] $input_hold_margin]

# The moves: a chain of new stages from the tap, the last beside the mover,
# the others spread towards the tap (from a gate's output, the first beside
# the gate). A stage whose place falls on a
# partition goes to the nearest side of it, 3 um out, in the channel or strip
# where the route runs.
set ce_blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ce_blocks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc ce_outside_blocks {x y} {
  upvar #0 ce_blocks ce_blocks units units
  set gap [expr {3 * $units}]
  foreach box $ce_blocks {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 - $gap && $x < $x1 + $gap && $y > $y0 - $gap && $y < $y1 + $gap} {
      set sides [list [list [expr {$x - $x0}] [expr {$x0 - $gap}] $y] [list [expr {$x1 - $x}] [expr {$x1 + $gap}] $y] \
        [list [expr {$y - $y0}] $x [expr {$y0 - $gap}]] [list [expr {$y1 - $y}] $x [expr {$y1 + $gap}]]]
      lassign [lindex [lsort -real -index 0 $sides] 0] distance x y
    }
  }
  return [list $x $y]
}
set added {}
set touched {}
set old_nets {}
set move 0
dict for {mover entry} $plan {
  lassign $entry mover_in mover_name tap_net stages shift sinks
  set mover_inst [$mover_in getInst]
  lassign [ce_centre $mover_inst] mx my
  set old_net [$mover_in getNet]
  lappend old_nets $old_net
  lappend touched [$old_net getName] [$tap_net getName]
  $mover_in disconnect
  lassign [ce_centre [ce_driver $tap_net]] tx ty
  set net $tap_net
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set inst [odb::dbInst_create $block $master clkbuf_eco_${move}_$stage]
    # From a clock gate's output the first stage stands beside the gate, so
    # that the gate drives a short wire
    if {[ce_is_gate [ce_driver $tap_net]]} {
      set share [expr {$stages == 1 ? 0.0 : double($stage - 1) / ($stages - 1)}]
    } else {
      set share [expr {double($stage) / $stages}]
    }
    lassign [ce_outside_blocks [expr {round($tx + $share * ($mx - $tx))}] \
      [expr {round($ty + $share * ($my - $ty))}]] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    set net [odb::dbNet_create $block clknet_eco_${move}_$stage]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    lappend added $inst
    lappend touched [$net getName]
  }
  $mover_in connect $net
  incr move
}
# A leaf buffer left with no load goes, with its net
foreach old_net [lsort -unique $old_nets] {
  set leaf [ce_driver $old_net]
  if {$leaf ne "" && [ce_is_buffer $leaf] && [llength [$old_net getITerms]] == 1} {
    utl::info FLW 960 "[$leaf getName] lost its last load and goes"
    set touched [lsearch -all -inline -not -exact $touched [$old_net getName]]
    lappend touched [[[ce_in $leaf] getNet] getName]
    odb::dbInst_destroy $leaf
    odb::dbNet_destroy $old_net
  }
}

# The moves measured: the new nets estimated from their placement, every
# other net from the routed top's extraction again
estimate_parasitics -placement
read_spef $::env(RESULTS_DIR)/6_final.spef
set latency_after {}
dict for {pin by_corner} [dict get [::clock_arrival::latencies [lsort -unique $macros]] core_clk] {
  dict set latency_after [get_full_name $pin] [dict map {corner seconds} $by_corner {expr {$seconds * 1e12}}]
}
foreach corner $corners {
  set values [lmap {pin by_corner} $latency_after {dict get $by_corner $corner}]
  set corner_mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set worst 0.0
  set worst_pin ""
  dict for {pin one} $port_registers {
    set off [expr {[dict get $latency_after $pin $corner] - $corner_mean}]
    if {abs($off) > abs($worst)} {
      set worst $off
      set worst_pin $pin
    }
  }
  utl::info FLW 961 [format "after the moves at %s: mean %.1f ps, port registers at most %+.1f ps from it (%s)" \
    $corner $corner_mean $worst $worst_pin]
}
set slow_after {}
dict for {pin by_corner} $latency_after {
  set slew [get_property [get_pins $pin] slew_max]
  if {$slew > $clock_slew_ss} {
    lappend slow_after [format "%s %.1f ps" $pin $slew]
  }
}
if {$slow_after ne {}} {
  utl::warn FLW 963 "register clock pins over $clock_slew_ss ps of slew at SS after the moves: [join $slow_after {, }]"
} else {
  utl::info FLW 961 "no register clock pin over $clock_slew_ss ps of slew at SS after the moves"
}
dict for {name entry} $shifts {
  lassign $entry shift sinks
  set moved {}
  foreach sink $sinks {
    if {[dict exists $latency $sink]} {
      lappend moved [expr {[dict get $latency_after $sink slow] - [dict get $latency $sink slow]}]
    }
  }
  if {$moved ne {}} {
    utl::info FLW 961 [format "%s: predicted %+.1f ps, estimated %+.1f to %+.1f ps at SS" $name $shift \
      [tcl::mathfunc::min {*}$moved] [tcl::mathfunc::max {*}$moved]]
  }
}

# Hold: each end of those paths whose hold slack at FF the moves brought
# under HOLD_MARGIN gets delay cells, where its setup slack at SS keeps
# SETUP_KEEP after them
# The estimate of the new nets runs fast: on the clean top's routed closure
# (2026-12-25-release-3) the moved registers' clock came 9 to 67 ps later
# than the estimate said, and three ends missed hold by up to 3.1 ps. So the
# slack after the moves is also predicted from the routed one before them
# and the moves' predicted shifts (STAGE_DELAY and WIRE_DELAY, fitted to
# that routed result): a path from a register shifted by d at FF to one
# shifted by e gains d - e. The lower of the two counts. Slacks are kept by
# start and end: kept by end alone, the second closure
# (2026-12-25-release-4) lost a pair whose registers both moved,
# first_index[7] to pix_index[7]/D, behind the end's worst path from a
# register that stayed, and it missed hold by 3.2 ps.
# A move's shift at FF is its own: the tap's arrival and the mover's input at
# FF, and the new chain at CHAIN_FAST of its delay at SS (0.45 to 0.59 on
# release-4's seven chains). For the first gate this gives -87 ps, where the
# SS shift scaled by the ratio of the corners' means gave -72 ps and
# release-4's sign-off read -109 ps (less the 9 ps by which its FF arrivals
# stand above the flow's for every register). The second gate stays at
# -29 ps predicted, against -15 ps read. That pair's skew thus changed by
# 94 ps at FF against 58 predicted, so each pair's margin is HOLD_MARGIN plus
# its whole predicted change of skew at FF.
set moved_by {}
dict for {name entry} $shifts {
  lassign $entry shift sinks shift_fast
  foreach sink $sinks {
    dict set moved_by [file dirname $sink] $shift_fast
  }
}
proc ce_shift_of {pin_name} {
  upvar #0 moved_by moved_by
  set inst [file dirname $pin_name]
  return [expr {[dict exists $moved_by $inst] ? [dict get $moved_by $inst] : 0.0}]
}
set view_after [ce_path_view $moved_insts]
set hold_need {}
set setup_worst ""
dict for {key slack} $view_after {
  lassign $key side end_pin start_pin
  set old [expr {[dict exists $view_before $key] ? [dict get $view_before $key] : 1e9}]
  if {$side eq "min" && $old < 1e9} {
    set predicted [expr {$old + [ce_shift_of $start_pin] - [ce_shift_of $end_pin]}]
    set slack [expr {min($slack, $predicted)}]
  }
  if {$side eq "min"} {
    # The predicted change of a pair's skew is added to the margin
    set margin [expr {$hold_margin + abs([ce_shift_of $start_pin] - [ce_shift_of $end_pin])}]
    if {$slack < $margin && $slack < $old - 1.0} {
      set cells [expr {int(ceil(($margin - $slack) / $hold_cell_fast))}]
      if {![dict exists $hold_need $end_pin] || [dict get $hold_need $end_pin] < $cells} {
        dict set hold_need $end_pin $cells
      }
      utl::info FLW 962 [format "hold %s -> %s: %.1f ps at FF before the moves, %.1f ps after" $start_pin $end_pin $old $slack]
    }
  } elseif {$setup_worst eq "" || $slack < [lindex $setup_worst 0]} {
    set setup_worst [list $slack $start_pin $end_pin $old]
  }
}
if {$setup_worst ne ""} {
  lassign $setup_worst slack start_pin end_pin old
  utl::info FLW 962 [format "worst setup across the moves: %s -> %s, %.1f ps at SS before, %.1f ps after" $start_pin $end_pin $old $slack]
}
dict for {end_pin slack} $input_hold {
  set cells [expr {int(ceil(($input_hold_margin - $slack) / $hold_cell_fast))}]
  if {![dict exists $hold_need $end_pin] || [dict get $hold_need $end_pin] < $cells} {
    dict set hold_need $end_pin $cells
  }
  utl::info FLW 962 [format "hold from an input to %s: %.1f ps at FF before the moves" $end_pin $slack]
}
set hold_setup {}
dict for {end_pin cells} $hold_need {
  if {[string first / $end_pin] >= 0} {
    dict set hold_setup $end_pin [get_property [get_pins $end_pin] slack_max]
  }
}

# Delay cells before each end that needs them, beside it
set index 0
dict for {end_pin cells} $hold_need {
  if {[string first / $end_pin] < 0} {
    utl::warn FLW 963 "output $end_pin needs $cells delay cell(s); the ECO puts none at a port"
    continue
  }
  set iterm [ce_iterm_of $end_pin]
  set setup [dict get $hold_setup $end_pin]
  if {$setup - $cells * $hold_cell_slow < $setup_keep} {
    utl::warn FLW 963 [format "%s needs %d delay cell(s), but its setup slack at SS is %.1f ps; left as it is" $end_pin $cells $setup]
    continue
  }
  set net [$iterm getNet]
  lappend touched [$net getName]
  $iterm disconnect
  lassign [[$iterm getInst] getLocation] x y
  for {set k 0} {$k < $cells} {incr k} {
    set inst [odb::dbInst_create $block $hold_master hold_eco_$index]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    set net [odb::dbNet_create $block hold_eco_net_$index]
    [$inst findITerm Y] connect $net
    lappend added $inst
    lappend touched [$net getName]
    incr index
  }
  $iterm connect $net
  utl::info FLW 964 [format "%s behind %d %s (setup %.1f ps at SS)" $end_pin $cells $hold_cell $setup]
}

source [file join [file dirname [info script]] eco_place.tcl]
set freed [eco_legalize $added CLOCK_FILL_]

foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 966 "no net $name after the clock ECO"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 965 "$move clock moves, [llength $added] clock buffers and delay cells added, [llength [lsort -unique $touched]] nets to route, $freed fill and decap cells removed and the gaps filled again"
