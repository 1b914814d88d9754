# Equivalence of the top's ECO 2: revision A's input stage, core registers and bridge core with
# the gate netlist eco/eco2/top_logic.v against the same three of revision B's RTL. Run from
# the repository root after make eco2-tree, or with ECO2_RTL naming another patched rtl folder:
#   yosys -c eco/eco2/top_equiv.tcl
# It ends in an error unless every equivalence is proven.
yosys -import

set here [file dirname [info script]]
set patched build/eco/eco2/tree/rtl
if {[info exists ::env(ECO2_RTL)]} {
  set patched $::env(ECO2_RTL)
}
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set sources {oit_pkg.sv oit_sync.sv oit_clock_gate.sv oit_input.sv oit_regs.sv oit_bridge_core.sv}
foreach name $sources {
  if {![file exists $patched/$name]} {
    error "no $patched/$name; make eco2-tree writes the patched sources"
  }
}

# Revision B
read_slang {*}[lmap name $sources { file join $patched $name }] $here/top_equiv.sv --top equiv_gold
hierarchy -top equiv_gold
yosys proc
memory
flatten
delete -port w:ready_probe w:request_seen_probe
opt_clean
splitnets
design -stash gold

# Revision A with the netlist, whose cells take their function from the Liberty files. The
# clock gates have no function there, and the open gate of the wrappers stands in.
foreach group {SIMPLE AO OA} {
  read_liberty $lib_dir/asap7sc7p5t_${group}_LVT_SS_nldm_211120.lib.gz
}
read_liberty $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz
read_liberty -ignore_miss_func $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
read_verilog $here/top_logic.v
read_slang {*}[lmap name $sources { file join rtl $name }] $here/top_equiv.sv --top equiv_gate
hierarchy -check -top equiv_gate
yosys proc
flatten

# A netlist flop keeps the inverse of its D in IQN, and IQNN carries the register's value. It
# takes the register's name for the match.
yosys cd equiv_gate
foreach {register width kind} {u_regs.drop_count 12 $_SDFF_PP0_ u_input.tile_open 0 $_SDFFE_PP0P_
    u_input.tile_start 0 $_SDFF_PP0_} {
  if {$width == 0} {
    renames u_eco.$register$kind.IQNN $register
    continue
  }
  for {set bit 0} {$bit < $width} {incr bit} {
    renames "u_eco.$register\[$bit\]$kind.IQNN" "$register\[$bit\]"
  }
}
yosys cd ..
setattr -set keep 1 w:u_regs.drop_count* w:u_input.tile_open w:u_input.tile_start
memory
opt_clean

# The netlist takes ready and request_seen from inside the input stage and the bridge
delete -port w:ready_probe w:request_seen_probe
connect -set ready_probe u_input.ready
connect -set request_seen_probe u_bridge_core.request_seen
opt_clean
splitnets
design -stash gate

design -copy-from gold -as equiv_gold equiv_gold
design -copy-from gate -as equiv_gate equiv_gate
# The register mux output differs by design: B's mux returns the count, A's gives 0 and the OR
# after it brings the count in only during an access, when the bridge samples it.
set blacklist [file tempfile blacklist_path]
foreach wire {u_regs.read_data u_bridge_core.register_data register_data} {
  for {set bit 0} {$bit < 12} {incr bit} {
    puts $blacklist "$wire\[$bit\]"
  }
}
close $blacklist
equiv_make -blacklist $blacklist_path equiv_gold equiv_gate equiv
file delete $blacklist_path
hierarchy -top equiv
equiv_induct -seq 2
equiv_status -assert
