set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# CONSTRAINTS
# Port budgets count from the mean arrival of the tree, so the SDC is read
# again now that a tree stands.
set ::clock_tree_built 1
source $::env(CTS_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TREE AGAIN
# The first tree saw port budgets from the clock source, and left the clock
# gates of the tile decompressor about 140 ps ahead of their registers, too
# early for the axi_rvalid enables. The tree is built again against the real
# budgets. The builder sizes the gates, which the platform bars from new use,
# so the bar is lifted for the plain sizes and not for the DC variants: their
# enable setup is 75 to 85 ps at SS against 41 to 46 ps for ICGx1 to ICGx5,
# and the axi_rvalid enables missed by 15 ps on them. The gates are not
# copied, since the beat buffer's enables pass one AND, and the equivalence
# proof finds no partner in the RTL for a copy.
unset_dont_use [get_lib_cells {*/ICGx1_* */ICGx2_* */ICGx3_* */ICGx4_* */ICGx5_*}]
clock_tree_synthesis {*}$::env(CTS_ARGS) {*}$::env(TREE_ARGS)
set_dont_use $::env(DONT_USE_CELLS)
source $::env(CTS_SDC_FILE)
set_propagated_clock [all_clocks]

# SRAM BRANCH
# A buffer on the clock port's net starts the SRAM branch, so the SRAMs are
# clocked ahead of the registers that write them and their input hold needs
# little or no padding.
set clock_port [$block findBTerm clk]
set sram_net [odb::dbNet_create $block clk_sram]
$sram_net setSigType CLOCK
set root [odb::dbInst_create $block [$db findMaster BUFx12f_ASAP7_75t_L] clk_sram_root]
[$root findITerm A] connect [$clock_port getNet]
[$root findITerm Y] connect $sram_net
foreach name $::sram_clock_pins {
  [[$block findInst $name] findITerm clk] connect $sram_net
}
set pin_box [$clock_port getBBox]
$root setLocation [expr {[$pin_box xMax] + 2 * $dbu}] [$pin_box yMin]
$root setPlacementStatus PLACED
global_connect
detailed_placement
clock_tree_synthesis -clk_nets clk_sram {*}$::env(SRAM_TREE_ARGS)

# REGISTER TREE DELAY
# The SRAM view asks for 50 ps of hold at every input. Four buffers between
# the clock port and the register tree keep the SRAM branch that much further
# ahead, so that an SRAM input needs at most one hold cell. With two, 15
# inputs took two and 1,049 cells padded paths into the SRAMs, while the
# worst SRAM input still had 307 ps of setup at SS; with three and a hold
# margin of 10 ps, 5 address inputs took two. The two-lane derivative's
# shorter register tree needs five (REGISTER_TREE_DELAYS).
set tree_delays [expr {[info exists ::env(REGISTER_TREE_DELAYS)] ? $::env(REGISTER_TREE_DELAYS) : 4}]
set tree_loads {}
foreach iterm [[$clock_port getNet] getITerms] {
  if {[$iterm getIoType] eq "INPUT" && [$iterm getInst] ne $root} { lappend tree_loads $iterm }
}
set net [$clock_port getNet]
for {set step 0} {$step < $tree_delays} {incr step} {
  set delay [odb::dbInst_create $block [$db findMaster BUFx12f_ASAP7_75t_L] clk_registers_delay$step]
  [$delay findITerm A] connect $net
  set net [odb::dbNet_create $block clk_registers$step]
  $net setSigType CLOCK
  [$delay findITerm Y] connect $net
  $delay setLocation [expr {[$pin_box xMax] + (4 + 2 * $step) * $dbu}] [$pin_box yMin]
  $delay setPlacementStatus PLACED
}
foreach iterm $tree_loads {
  $iterm disconnect
  $iterm connect $net
}
global_connect
detailed_placement
set_propagated_clock [all_clocks]

# USEFUL SKEW IN THE FILTER LANES
# On the rebuilt layout the lanes' stage slacks spread over 84 ps, where 80
# are allowed: s06 and s07 stood near the 80 ps repair margin, s09 and s11
# near 150 ps. One buffer (about 20 ps at SS) delays the clock of the H
# results of s07, the V coefficients and window of s08, and the registers of
# s10, so that s07, s08 and s10 gain what s09 and s11 give up. The paths that
# the delayed registers launch in s08 have over 300 ps to spare. In the
# two-lane derivative s11 kept 150 ps and s07 60, so there a chain of three
# buffers (LANE_SKEW_BUFFERS) delays the same registers.
set skew_depth [expr {[info exists ::env(LANE_SKEW_BUFFERS)] ? $::env(LANE_SKEW_BUFFERS) : 1}]
set skew_registers [expr {[info exists ::env(LANE_SKEW_REGISTERS)] ? $::env(LANE_SKEW_REGISTERS) : {h_s07|v_(one|two|neg|fix)_s08|window_s08|[a-z_]+_s10}}]
set lane_groups [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  # Brackets in the names are escaped.
  if {![regexp [string cat {^g_lane\\?\[[0-9]+\\?\]\.u_lane\.(} $skew_registers {)(\\?\[|\$|\.)}] [$inst getName]]} continue
  set clock_pin [$inst findITerm CLK]
  dict lappend lane_groups [[$clock_pin getNet] getName] $clock_pin
}
set index 0
dict for {net_name pins} $lane_groups {
  set sum_x 0
  set sum_y 0
  foreach pin $pins {
    lassign [[$pin getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set skew_net [$block findNet $net_name]
  for {set step 0} {$step < $skew_depth} {incr step} {
    set suffix [expr {$step == 0 ? $index : "${index}_$step"}]
    set skew_buffer [odb::dbInst_create $block [$db findMaster BUFx4f_ASAP7_75t_L] clk_lane_skew_buffer$suffix]
    [$skew_buffer findITerm A] connect $skew_net
    set skew_net [odb::dbNet_create $block clk_lane_skew$suffix]
    $skew_net setSigType CLOCK
    [$skew_buffer findITerm Y] connect $skew_net
    $skew_buffer setLocation [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]
    $skew_buffer setPlacementStatus PLACED
  }
  foreach pin $pins {
    $pin disconnect
    $pin connect $skew_net
  }
  incr index
}
puts "cts_repair: [tcl::mathop::+ 0 {*}[lmap pins [dict values $lane_groups] { llength $pins }]] lane registers on $index delayed clock nets"
global_connect
detailed_placement
set_propagated_clock [all_clocks]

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

# TIMING REPAIR
set_dont_use $::env(DONT_USE_CELLS)
set_opt_config {*}$::env(REPAIR_CONFIG)
estimate_parasitics -placement
repair_timing_helper

# SLACK SPREAD
# Paths far ahead of the clock give their spare slack back as smaller and
# slower cells, so that the filter pipeline stages end close together.
repair_timing -recover_power 100 -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
global_connect
estimate_parasitics -placement
puts "cts_repair: setup WNS [format %.1f [worst_slack -max -scene slow]] ps, hold WNS [format %.1f [worst_slack -min -scene fast]] ps"
