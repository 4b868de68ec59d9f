# The repairs at global route keep the price and the register rule of placement.
set_opt_config {*}$::env(REPAIR_CONFIG)

# The platform takes a quarter of every layer's tracks away. With that, a few
# gcell edges at the mouths of the SRAM channels stay one or two tracks over,
# while under 30% of all tracks are used. At 0.15 one edge in the logic band,
# among clock leaf nets, still took 18 tracks of 17. At 0.10 no edge is over,
# and the detailed router has room there.
set_global_routing_layer_adjustment M2-M7 0.10

# KEPT DATA NETS
# Hold repair pads a register's D net, which the short and the long paths
# into it share. In the two-lane derivative that put 90 ps of hold cells on
# the carry chains into the lanes' s07 registers. The registers that match
# the pattern HOLD_KEEP_D_NETS keep their D nets, so that the short paths are padded
# ahead of the last gate.
if {[info exists ::env(HOLD_KEEP_D_NETS)]} {
  set kept_nets 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || ![string match $::env(HOLD_KEEP_D_NETS) [$inst getName]]} continue
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} continue
    $net setDoNotTouch 1
    incr kept_nets
  }
  puts "kept D nets: $kept_nets"
}
