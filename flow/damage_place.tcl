read_db $::env(ODB_FILE)
set block [ord::get_db_block]

# One SRAM turned and moved onto its neighbour, and one cell cut off VSS.
set first [$block findInst {u_tile_buf.u_sram_r0_c0.u_ram}]
set second [$block findInst {u_tile_buf.u_sram_r1_c0.u_ram}]
$first setPlacementStatus PLACED
$first setOrient R180
lassign [$second getLocation] x y
$first setLocation [expr {$x + 1000}] $y

foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm VSS] disconnect
    break
  }
}
write_db $::env(DAMAGED)
