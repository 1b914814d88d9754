# Abstract and netlists of one routed level
set level $::env(HANDOFF_LEVEL)
set out $::env(HANDOFF_DIR)

if {[catch {

  read_db $::env(HANDOFF_ODB)
  set block [ord::get_db_block]
  if {[$block getName] ne $level} {
    error "$::env(HANDOFF_ODB) holds [$block getName], not $level"
  }

  write_abstract_lef -bloat_occupied_layers $out/$level.lef

  # Taps, fill and decaps have supply pins alone and stay in the power netlist only
  set physical {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[info exists seen([$master getName])]} {
      continue
    }
    set seen([$master getName]) 1
    set signals 0
    foreach term [$master getMTerms] {
      if {[$term getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
  puts "physical-only cells left out of $level.v: [lsort $physical]"
  write_verilog -remove_cells $physical $out/$level.v
  write_verilog -include_pwr_gnd $out/$level.pg.v

} message]} {
  puts "Error: $message"
  exit 1
}
