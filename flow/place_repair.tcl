# PORT BUFFERS
# Sign-off wants a buffer between every switching port and the logic. The
# timing-driven placement took the one on axi_arready away, and the repairs
# below would do the same where it gains a few ps. Inputs without their
# buffer get one back, and every port buffer is kept from here on.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set name [$bterm getName]
  if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || $name in {clk pclk} || [string match scan_* $name]} continue
  set iterms [$net getITerms]
  if {[llength $iterms] == 0} continue
  set load [[[lindex $iterms 0] getInst] getMaster]
  if {[llength $iterms] == 1 && [string match BUF* [$load getName]]} continue
  insert_buffer -buffer_cell BUFx3_ASAP7_75t_SL -net [get_nets [$net getName]]
  puts "place_repair: buffer put back at $name"
}
set kept 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} continue
  set inst [[lindex $iterms 0] getInst]
  if {[string match BUF* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
    incr kept
  }
}
puts "place_repair: $kept port buffers kept"

# SETUP REPAIR
# One round on the legal placement. Registers are not copied, so the netlist
# still pairs register by register with the RTL.
set_dont_use $::env(DONT_USE_CELLS)
# Area is cheap here (the band is at about 45%), so the repair may spend ten
# times more of it per ps than by default.
set_opt_config {*}$::env(PLACE_REPAIR_CONFIG)
estimate_parasitics -placement
repair_timing -setup {*}$::env(PLACE_REPAIR_ARGS) -verbose
detailed_placement
global_connect
estimate_parasitics -placement
puts "place_repair: placement violations after setup repair: [check_placement -verbose]"
