# SRAM clock gates off the tree, clock wire estimate

# The tree builder gives macros a branch of their own, which clocks them well ahead of
# the registers. Each SRAM's clock comes through a clock gate of its own, whose clock
# pin is taken off the clock here and joined to the register tree once it stands.
set ::sram_gate_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
  set driver [[$pin getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match "ICG*" [[[$driver getInst] getMaster] getName]]} {
    utl::error FLW 942 "[$inst getName]/clk does not come from a clock gate"
  }
  set gate_pin [[$driver getInst] findITerm CLK]
  lappend ::sram_gate_pins [list $gate_pin $pin]
  $gate_pin disconnect
  utl::info FLW 940 "[[$driver getInst] getName]/CLK, the gate of [$inst getName], taken off the clock for the tree"
}

# Clock wires run on M4 to M6, with far less resistance than the platform's clock estimate.
set_wire_rc -clock -layer M5
