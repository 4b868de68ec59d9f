set out [file normalize [lindex $argv 0]]
set sources [lrange $argv 1 end]
set platform $::env(FLOW_HOME)/platforms/asap7
set threads [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 8}]
file mkdir $out

set_thread_count $threads

# LIBRARIES
# LVT comes first, so flops, ties and port buffers are LVT and the first
# library sets the time unit (ps). The SRAM view is in ns and goes last.
foreach group {AO INVBUF OA SIMPLE} stamp {211120 220122 211120 211120} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_LVT_SS_nldm_${stamp}.lib.gz
}
read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
foreach group {AO INVBUF OA SIMPLE} stamp {211120 220122 211120 211120} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_SLVT_SS_nldm_${stamp}.lib.gz
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
flow_source $platform/setRC.tcl

# CELLS
# Flops are the plain DFFHQN family only, because the floorplan swaps each
# one for the SDFH of the same drive. Clock gates come from the RTL.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port
set_port_buffer BUFx2_ASAP7_75t_L

# REGISTERS
# Registers keep their RTL names and polarity, so that the layout can be
# proved against the RTL register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
# The folders of the sources are searched for modules that the list lacks,
# as the simulator and sign-off do.
set folders {}
foreach folder [lsort -unique [lmap source $sources { file dirname $source }]] {
  lappend folders -library_dir $folder
}
read_rtl -top bittern_mc {*}$folders {*}$sources
read_sdc -read_dir /opt/signoff flow/bittern_mc.sdc

synthesize -effort [expr {[info exists ::env(SYNTH_EFFORT)] ? $::env(SYNTH_EFFORT) : "high"}] -stages $out/stages

# RESULTS
write_netlist $out/bittern_mc.v
write_register_record $out/registers.tsv
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
report_estimate > $out/estimate.txt
