set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set channel $::env(MACRO_CHANNEL)

# TILE-BUFFER SRAMS
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  set name [$inst getName]
  if {![regexp {u_tile_buf\W+u_sram_r([0-3])_c([0-3])\W+u_ram$} $name -> row column]} {
    error "SRAM $name is not named u_tile_buf/u_sram_r<row>_c<column>/u_ram"
  }
  if {[dict exists $srams $row,$column]} {
    error "two SRAMs for row bank $row, column bank $column"
  }
  dict set srams $row,$column $inst
}
if {[dict size $srams] != 16} {
  error "found [dict size $srams] of the 16 tile-buffer SRAMs"
}

set master [[lindex [dict values $srams] 0] getMaster]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
set pair [expr {2 * $width + $channel}]
set gap [expr {($core_width - 4 * $pair) / 4}]
if {$gap < 0} {
  error "the core is [format %.2f $core_width] um wide, four pairs need [format %.2f [expr {4 * $pair}]]"
}

# PLACEMENT
# Row banks 0 and 1 go north and 2 and 3 south. Column bank c is one pair at
# the same x in both tiers, with the even row bank on the left, mirrored so
# that its pins face the channel. place_macro puts the M4 pins on tracks
# (pitch 0.048 um), so the north tier is rounded down to that pitch to stay
# inside the core.
dict for {key inst} $srams {
  lassign [split $key ,] row column
  set left [expr {$core_left + $gap / 2 + $column * ($pair + $gap)}]
  if {$row % 2 == 0} {
    set x $left
    set orientation MY
  } else {
    set x [expr {$left + $width + $channel}]
    set orientation R0
  }
  if {$row < 2} {
    set y [expr {floor(($core_top - $height) / 0.048) * 0.048}]
  } else {
    set y $core_bottom
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus LOCKED
}
