# Worst setup slack of one mode at one corner, timed as sign-off times it.
set ::env(SIGNOFF_MODE) $::env(MODE)
source [file join [file dirname [info script]] timing_setup.tcl]
set report [open $::env(OUT)/slack.txt w]
puts $report "setup_wns_ps [format %.1f [worst_slack -max]]"
close $report
report_checks -path_delay max -group_path_count 5 > $::env(OUT)/setup_paths.txt
