# The repairs at global route keep the price and the register rule of placement.
set_opt_config {*}$::env(REPAIR_CONFIG)

# The platform takes a quarter of every layer's tracks away. With that, a few
# gcell edges at the mouths of the SRAM channels stay one or two tracks over,
# while under 30% of all tracks are used. At 0.15 one edge in the logic band,
# among clock leaf nets, still took 18 tracks of 17. At 0.10 no edge is over,
# and the detailed router has room there.
set_global_routing_layer_adjustment M2-M7 0.10
