# Each timing view is written in a session with its one corner loaded, so
# that the fast view does not take the slow corner's clock-to-output.
source [file join [file dirname [info script]] timing_setup.tcl]
set out $::env(OUT)

if {$::env(VIEW) eq "abstract"} {
  write_abstract_lef $out/bittern_mc.lef
  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} { lappend physical [$master getName] }
    }
  }
  write_verilog $out/bittern_mc.v -remove_cells $physical
  write_sdc $out/bittern_mc.sdc
} else {
  write_timing_model -library_name bittern_mc_$::env(CORNER) -cell_name bittern_mc $out/bittern_mc_$::env(CORNER).lib
}
