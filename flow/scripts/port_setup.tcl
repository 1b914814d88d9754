# Setup of the input ends on the routed top: the closure stage's fifth script, after the clock ECO
#
# The port budgets count from the mean clock arrival of the top's registers (*Painswick-OIT
# resolver integration*, section Port budgets). The flow's constraints count the input delays
# from the clock pin of the register that stood nearest that mean at the route step: the
# reference pin in the routed start's SDC. Sign-off counts them from the register nearest the
# mean of the closed top, at each corner in a session of its own. The two registers differ once
# the clock ECO has moved registers. On the closure of commit 8d810f1 (2026-12-26-closure-11):
#   - the route step's reference, u_pixel_out.second_valid, came at 605.3 ps (late, SS);
#   - sign-off's, u_bridge_core.read_data[4], at 583.9 ps;
#   - quad_depth[10] to u_input.g_near[0].entry[42]/D read -22.6 ps of setup in the flow and
#     -1.2 ps in sign-off, behind two HB4xp67 delay cells of the flow's hold repair (140 and
#     168 ps at SS), while that end's hold at FF stood at +90.6 ps in sign-off's view.
#
# Here each input end's setup at SS and hold at FF are read as sign-off will read them: the
# slack under the loaded constraints, moved by the difference between the loaded reference
# pin's arrival and that of the register nearest the corner's mean (late arrivals at SS, early
# ones at FF). Arrivals and means come from sign-off's own arrival procedures
# (::clock_arrival, read by the clock ECO).
# An end under SETUP_MARGIN at SS has the delay cells on its worst path made faster, one step
# at a time, the slowest first: HB4xp67, HB3xp67, HB2xp67, HB1xp67, then BUFx2, of the same
# threshold voltage. A step stands only while every hold end through the cell keeps
# HOLD_MARGIN at FF, read the same way; otherwise it is taken back and the cell stays.
# In sign-off's view on that closure, HB3xp67 in place of the second cell gave +29.6 ps of
# setup at SS and +78.5 ps of hold at FF.
# SETUP_MARGIN covers what this reading cannot see. It read that end at +21.1 ps on the
# routed start, with the reference shift estimated at +27.1 ps where the routed closure gave
# +21.4 ps (the new clock nets are estimated from their placement). The closure then routes
# the whole top again from its guides, and the net into that end came out longer: its delay
# cell took 167.7 ps at SS in place of 155.6 ps, and the end lost 14.7 ps in all.
# The resized cells are legalized as the clock ECO's new cells are (eco_place.tcl), and their
# nets lose their wires. Every read and step goes to the log (FLW-1007 to FLW-1011).

set setup_margin 40.0
set hold_margin 15.0
set ladder {HB4xp67 HB3xp67 HB2xp67 HB1xp67 BUFx2}

set block [ord::get_db_block]
if {![info exists ::eco_spef_read] || [info commands ::clock_arrival::measure] eq ""} {
  utl::error FLW 1007 "the input setup step runs after the clock ECO, with its timing view loaded"
}

# The new nets of the scripts before this one are estimated from their placement, every other
# net is read from the routed start's extraction, as in the clock ECO
estimate_parasitics -placement
read_spef $::env(RESULTS_DIR)/6_final.spef

# The loaded reference pin of each clock, from the routed start's constraints
set sdc_file $::env(RESULTS_DIR)/6_final.sdc
set handle [open $sdc_file]
set sdc_text [read $handle]
close $handle
set loaded_reference {}
foreach {all clock pin} [regexp -all -inline \
    {set_input_delay [^\n]*-clock \[get_clocks \{([^\}]+)\}\][^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} $sdc_text] {
  if {[dict exists $loaded_reference $clock] && [dict get $loaded_reference $clock] ne $pin} {
    utl::error FLW 1007 "$sdc_file: input delays of $clock count from [dict get $loaded_reference $clock] and $pin"
  }
  dict set loaded_reference $clock $pin
}
if {[dict size $loaded_reference] == 0} {
  utl::error FLW 1007 "$sdc_file: no input delay with a reference pin"
}

# A register clock pin's early or late arrival at a corner, in ps
proc ps_arrival {pin side corner clock} {
  set vertex [lindex [$pin vertices] 0]
  set edge [::clock_arrival::active_edge $vertex]
  set key [list $clock $corner $edge]
  set found [::clock_arrival::edges $vertex $edge $side]
  if {![dict exists $found $key]} {
    utl::error FLW 1007 "no $side arrival of [get_full_name $pin] at $corner"
  }
  return [expr {[dict get $found $key] * 1e12}]
}

# The shift of each clock's input slacks: setup at slow, hold at fast
set setup_shift {}
set hold_shift {}
dict for {clock pin_name} $loaded_reference {
  set loaded [get_pins $pin_name]
  if {$loaded eq ""} {
    utl::error FLW 1007 "no reference pin $pin_name in the design"
  }
  lassign [::clock_arrival::measure $clock] name pins means
  foreach {corner side} {slow max fast min} {
    set mean [dict get $means $corner]
    set nearest ""
    dict for {pin corners} $pins {
      set off [expr {abs([dict get $corners $corner] - $mean)}]
      if {$nearest eq "" || $off < [lindex $nearest 0]} {
        set nearest [list $off $pin]
      }
    }
    set reference [lindex $nearest 1]
    set shift [expr {[ps_arrival $loaded $side $corner $clock] - [ps_arrival $reference $side $corner $clock]}]
    if {$corner eq "slow"} {
      dict set setup_shift $clock $shift
    } else {
      dict set hold_shift $clock $shift
    }
    utl::info FLW 1008 [format "%s at %s: loaded reference %s, nearest the mean (%.1f ps) %s; input slacks move by %+.1f ps" \
      $clock $corner $pin_name [expr {$mean * 1e12}] [get_full_name $reference] \
      [expr {$corner eq "slow" ? $shift : -$shift}]]
  }
}

proc ps_clock_of {path} {
  set clock [get_property $path startpoint_clock]
  return [expr {$clock eq "" ? "" : [get_name $clock]}]
}

# Sign-off's setup slack at SS of an input end, and its worst path's delay cells
proc ps_input_setup {end_pin} {
  upvar #0 setup_shift setup_shift
  set worst ""
  foreach path [find_timing_paths -path_delay max -corner slow -from [all_inputs] -to [get_pins $end_pin] \
      -group_path_count 1 -endpoint_path_count 1] {
    set clock [ps_clock_of $path]
    if {![dict exists $setup_shift $clock]} {
      continue
    }
    # {instance delay}: each delay cell on the path, with its delay from input to output
    set cells {}
    set input_arrival {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[$pin is_top_level_port]} {
        continue
      }
      set inst [[sta::sta_to_db_inst [$pin instance]] getName]
      set master [[[[ord::get_db_block] findInst $inst] getMaster] getName]
      if {![regexp {^HB[1-4]xp67_ASAP7_75t_} $master]} {
        continue
      }
      set arrival [get_property $point arrival]
      if {[dict exists $input_arrival $inst]} {
        lappend cells [list $inst [expr {$arrival - [dict get $input_arrival $inst]}]]
      } else {
        dict set input_arrival $inst $arrival
      }
    }
    set worst [list [expr {[get_property $path slack] + [dict get $setup_shift $clock]}] $cells]
  }
  return $worst
}

# Sign-off's worst hold slack at FF of the ends through an instance's output
proc ps_hold_through {inst} {
  upvar #0 hold_shift hold_shift
  set worst 1e9
  foreach path [find_timing_paths -path_delay min -corner fast -through [get_pins $inst/Y] \
      -group_path_count 1000 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {[[get_property $path startpoint] is_top_level_port]} {
      set clock [ps_clock_of $path]
      if {[dict exists $hold_shift $clock]} {
        set slack [expr {$slack - [dict get $hold_shift $clock]}]
      }
    }
    set worst [expr {min($worst, $slack)}]
  }
  return $worst
}

# The input ends under the margin at SS
set ends {}
set worst ""
set least [tcl::mathfunc::min {*}[dict values $setup_shift]]
foreach path [find_timing_paths -path_delay max -corner slow -from [all_inputs] \
    -group_path_count 10000 -endpoint_path_count 1 -slack_max [expr {$setup_margin + 50.0 - $least}]] {
  set clock [ps_clock_of $path]
  if {![dict exists $setup_shift $clock]} {
    continue
  }
  set slack [expr {[get_property $path slack] + [dict get $setup_shift $clock]}]
  set end_pin [get_full_name [get_property $path endpoint]]
  if {$worst eq "" || $slack < [lindex $worst 0]} {
    set worst [list $slack $end_pin]
  }
  if {$slack < $setup_margin} {
    lappend ends $end_pin
  }
}
set ends [lsort -unique $ends]
utl::info FLW 1009 [format "%d input ends under %.0f ps of setup at SS in sign-off's reading; the worst end within %.0f ps of it: %s" \
  [llength $ends] $setup_margin 50.0 [expr {$worst eq "" ? "none" : [format "%s at %.1f ps" [lindex $worst 1] [lindex $worst 0]]}]]

proc ps_next_master {master} {
  upvar #0 ladder ladder
  if {![regexp {^(\w+?)_ASAP7_75t_(\w+)$} $master -> cell flavor]} {
    return ""
  }
  set at [lsearch -exact $ladder $cell]
  if {$at < 0 || $at == [llength $ladder] - 1} {
    return ""
  }
  set next [[ord::get_db] findMaster [lindex $ladder [expr {$at + 1}]]_ASAP7_75t_$flavor]
  return [expr {$next eq "NULL" ? "" : $next}]
}

set resized {}
set touched {}
foreach end_pin $ends {
  if {[string first / $end_pin] < 0} {
    continue
  }
  lassign [ps_input_setup $end_pin] setup cells
  set before $setup
  set spent {}
  while {$setup < $setup_margin} {
    # The slowest delay cell still to try on the end's worst path
    set choice ""
    foreach cell $cells {
      lassign $cell name delay
      set inst [$block findInst $name]
      if {[lsearch -exact $spent $name] >= 0 || [ps_next_master [[$inst getMaster] getName]] eq ""} {
        continue
      }
      if {$choice eq "" || $delay > [lindex $choice 0]} {
        set choice [list $delay $inst]
      }
    }
    if {$choice eq ""} {
      break
    }
    set inst [lindex $choice 1]
    set old [$inst getMaster]
    set new [ps_next_master [$old getName]]
    $inst swapMaster $new
    set hold [ps_hold_through [$inst getName]]
    if {$hold < $hold_margin} {
      $inst swapMaster $old
      lappend spent [$inst getName]
      utl::info FLW 1010 [format "%s: %s as %s would leave %.1f ps of hold at FF; it stays %s" \
        $end_pin [$inst getName] [$new getName] $hold [$old getName]]
      continue
    }
    lassign [ps_input_setup $end_pin] setup cells
    utl::info FLW 1010 [format "%s: %s %s -> %s, setup %.1f ps at SS, hold through it %.1f ps at FF" \
      $end_pin [$inst getName] [$old getName] [$new getName] $setup $hold]
    if {[lsearch -exact $resized $inst] < 0} {
      lappend resized $inst
    }
    foreach pin {A Y} {
      lappend touched [[[$inst findITerm $pin] getNet] getName]
    }
  }
  if {$setup < $setup_margin} {
    utl::warn FLW 1011 [format "%s keeps %.1f ps of setup at SS in sign-off's reading (%.1f ps before): no delay cell on its worst path could be made faster" \
      $end_pin $setup $before]
  }
}

if {$resized ne {}} {
  source [file join [file dirname [info script]] eco_place.tcl]
  set freed [eco_legalize $resized PORT_FILL_]
} else {
  set freed 0
}
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 1009 "[llength $resized] delay cells made faster, [llength [lsort -unique $touched]] nets to route, $freed fill and decap cells removed and the gaps filled again"
