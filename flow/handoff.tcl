read_db $::env(ODB_FILE)
set out $::env(OUT)
file mkdir $out
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# OBSTRUCTIONS
# The signal layers and the implants are closed over the whole die, so the
# parent routes no signal across the block below M8. M8 and M9 keep the
# shapes of the grid, where the parent's straps meet the supply pins. The
# obstructions live in this session only and are never written to the layout.
foreach layer [$tech getLayers] {
  set type [$layer getType]
  if {$type eq "IMPLANT" || ($type eq "ROUTING" && [$layer getRoutingLevel] <= 7)} {
    odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
  }
}
write_abstract_lef $out/bittern_mc.lef

# NETLISTS
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $out/bittern_mc.v
write_verilog -include_pwr_gnd $out/bittern_mc_lvs.v

# SUPPLY STRAPS
# The straps of each supply net on its top layer, for the abstract check.
set straps [open $out/supply_straps.tsv w]
puts $straps "net\tlayer\txlo_um\tylo_um\txhi_um\tyhi_um"
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  set top 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} { set top [expr {max($top, [[$box getTechLayer] getRoutingLevel])}] }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getRoutingLevel] != $top} continue
      set corners [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { format %.3f [expr {$value / $dbu}] }]
      puts $straps "[$net getName]\t[[$box getTechLayer] getName]\t[join $corners \t]"
    }
  }
}
close $straps
