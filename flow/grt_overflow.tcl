# When the last incremental route of the step ends without overflow, the
# router writes the markers of an earlier call into that call's congestion
# report, so the report can name an edge that is no longer over. The
# overflow is therefore counted again on the saved global route: the old
# markers are dropped, and an incremental route with no edits and no rounds
# of repair marks every place that is over capacity now.
set out $::env(OUT)
file mkdir $out
read_db $::env(ODB_FILE)
source [file join [file dirname [info script]] grt_setup.tcl]

# A test raises the layer adjustment, so that the same routes overflow.
if {[info exists ::env(OVERFLOW_TEST_ADJUSTMENT)]} {
  set_global_routing_layer_adjustment M2-M7 $::env(OVERFLOW_TEST_ADJUSTMENT)
}

set block [ord::get_db_block]
foreach category [$block getMarkerCategories] {
  odb::dbMarkerCategory_destroy $category
}
if {[llength [$block getMarkerCategories]] != 0} {
  error "old congestion markers are still in the database"
}

global_route -start_incremental
global_route -end_incremental -congestion_iterations 0 -congestion_report_file $out/congestion.rpt

set markers 0
foreach category [$block getMarkerCategories] {
  incr markers [$category getMarkerCount]
}
set figures [open $out/overflow.txt w]
puts $figures "grt_overflow $markers"
close $figures
puts "global route overflow: $markers places over capacity"
