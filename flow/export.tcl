set platform $::env(FLOW_HOME)/platforms/asap7
set out $::env(OUT)
file mkdir $out

# CORNERS
define_corners slow fast
foreach corner {slow fast} process {SS FF} {
  foreach group {AO INVBUF OA SIMPLE} stamp {211120 220122 211120 211120} {
    foreach vt {LVT SLVT} {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_${stamp}.lib.gz
    }
  }
  foreach vt {LVT SLVT} {
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x128.lib
}

read_db $::env(ODB_FILE)
# Behind the clock tree the port budgets count from its mean arrival.
if {[info exists ::env(TREE)]} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl

# VIEWS
write_def $out/bittern_mc.def
write_verilog $out/bittern_mc.v

# TIMING
# A routed layout is extracted, and the timer takes the extraction through a
# SPEF.
if {[info exists ::env(TREE)]} {
  set_propagated_clock [all_clocks]
}
# The SDC is read once more on the wires, so that the mean arrival counts
# them, and the SPEF after it again, because a load set later is timed wrongly
# until then.
if {[info exists ::env(ROUTED)]} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out/bittern_mc.spef
  read_spef $out/bittern_mc.spef
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  read_spef $out/bittern_mc.spef
} else {
  estimate_parasitics -placement
}
set report [open $out/timing.txt w]
puts $report "setup_wns_ps [format %.1f [worst_slack -max -scene slow]]"
puts $report "setup_tns_ps [format %.1f [total_negative_slack -max -scene slow]]"
puts $report "hold_wns_ps [format %.1f [worst_slack -min -scene fast]]"
close $report
report_checks -path_delay max -scene slow -group_path_count 30 -fields {fanout capacitance slew} > $out/setup_paths.txt
report_checks -path_delay min -scene fast -group_path_count 10 > $out/hold_paths.txt
source $::env(FAILING_PATHS_TCL)
report_design_area > $out/area.txt
