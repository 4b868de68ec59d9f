# SIGNOFF_MODE picks the mode, which the SDC applies as sign-off does.
source [file join [file dirname [info script]] timing_setup.tcl]
write_sdc $::env(OUT)/bittern_mc.sdc
