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
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl

# CLOCK GATES
# The enables of the clock gates, whose clock arrives ahead of their flops'
# by the tree below them, and the tree's buffers.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set enables [get_pins -quiet -hierarchical */ENA]
set report [open $out/gates.txt w]
puts $report "clock_gates [llength $enables]"
puts $report "clock_buffers [llength [get_cells -quiet clk*]]"
close $report
report_checks -path_delay max -scene slow -to $enables -format end -group_path_count 10 >> $out/gates.txt
