# SETUP REPAIR
# One round on the legal placement. Registers are not copied, so the netlist
# still pairs register by register with the RTL.
set_dont_use $::env(DONT_USE_CELLS)
# Area is cheap here (the band is at about 45%), so the repair may spend ten
# times more of it per ps than by default.
set_opt_config {*}$::env(PLACE_REPAIR_CONFIG)
estimate_parasitics -placement
repair_timing -setup {*}$::env(PLACE_REPAIR_ARGS) -verbose
detailed_placement
global_connect
estimate_parasitics -placement
puts "place_repair: placement violations after setup repair: [check_placement -verbose]"
