# Each model is written in a session with its one corner loaded, so that the
# fast model does not take the slow corner's clock-to-output.
source [file join [file dirname [info script]] timing_setup.tcl]
set name [dict get {slow ss fast ff} $::env(CORNER)]
write_timing_model -library_name bittern_mc_$name -cell_name bittern_mc $::env(OUT)/bittern_mc.lib
