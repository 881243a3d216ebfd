# SRAM clock pins off the tree, clock wire estimate

# The tree builder gives macros a branch of their own, which clocks them well ahead of
# the registers. Their clock pins are taken off the clock here and joined to a leaf of
# the register tree once it stands.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
  lappend ::sram_clock_pins $pin
  $pin disconnect
  utl::info FLW 940 "[$inst getName]/clk taken off the clock for the tree"
}

# Clock wires run on M4 to M6, with far less resistance than the platform's clock estimate.
set_wire_rc -clock -layer M5
