set platform $::env(FLOW_HOME)/platforms/asap7
set corners [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow fast"}]

# CORNERS
define_corners {*}$corners
foreach corner $corners {
  set process [dict get {slow SS fast FF} $corner]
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

# DESIGN
read_db $::env(ODB_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
source [file dirname [info script]]/final_setup.tcl

# PARASITICS
# The timer takes the extraction through a SPEF. The SDC is read once more on
# the wires, so that the mean arrival counts them, and the SPEF after it again,
# because a load set later is timed wrongly until then.
set spef [file join [expr {[info exists ::env(OUT)] ? $::env(OUT) : "."}] bittern_mc.spef]
file mkdir [file dirname $spef]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
read_spef $spef
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $spef
