# Netlist with one more register in front of an engine's phase pin

source flow/stages/kit.tcl
read_physical
read_timing typ
read_verilog $::env(TARGETS_NETLIST)
link_design $level
set block [ord::get_db_block]

# The pin and the register that drives it now
set engine [$block findInst $::env(TARGETS_ENGINE)]
set iterm [$engine findITerm $::env(TARGETS_PIN)]
set old [$iterm getNet]
set driver ""
foreach term [$old getITerms] {
  if {[$term isOutputSignal]} {
    set driver [$term getInst]
  }
}
if {$driver eq "" || [$driver findITerm CLK] eq "NULL"} {
  error "$::env(TARGETS_PIN) of $::env(TARGETS_ENGINE) is not driven by a register"
}

# Put a copy of that register between it and the pin
set stage [odb::dbInst_create $block [$driver getMaster] planted_phase_stage]
set new [odb::dbNet_create $block planted_phase_net]
foreach term [$driver getITerms] {
  set pin [[$term getMTerm] getName]
  if {[$term getNet] eq "NULL" || $pin in {D Q}} continue
  [$stage findITerm $pin] connect [$term getNet]
}
[$stage findITerm D] connect $old
[$stage findITerm Q] connect $new
$iterm disconnect
$iterm connect $new
puts "[$stage getName] drives $::env(TARGETS_PIN) of $::env(TARGETS_ENGINE) from [$driver getName]"
write_verilog $::env(TARGETS_OUT)
puts "wrote $::env(TARGETS_OUT)"
