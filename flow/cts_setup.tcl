# CLOCK WIRES
# The platform's clock wire estimate is M1-like. The tree is routed on M4 and
# above, so it is estimated on M5.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder would balance the SRAMs against the registers. Their clock
# pins leave the clk net here and get a branch of their own once the register
# tree stands (cts_repair.tcl).
set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  lappend ::sram_clock_pins [$inst getName]
  [$inst findITerm clk] disconnect
}
puts "cts_setup: [llength $::sram_clock_pins] SRAM clock pins taken off the tree"
