source [file join [file dirname [info script]] timing_setup.tcl]
set out $::env(OUT)

proc violations {} {
  with_output_to_variable text { report_check_types -max_slew -max_capacitance -max_fanout -violators }
  llength [regexp -all -inline -line {VIOLATED} $text]
}

proc summary {label} {
  set setup [worst_slack -max -scene slow]
  set hold [worst_slack -min -scene fast]
  set electrical [violations]
  puts "eco: $label setup WNS [format %.1f $setup] ps, hold WNS [format %.1f $hold] ps, $electrical electrical violations"
  list $setup $hold $electrical
}

# FINDINGS
# Hold is mended up to a floor of 5 ps at FF. The flow's hold repair works on
# the wires of global routing, and detailed routing took up to 7 ps of its
# 10 ps margin back, on the AXI read data into the beat buffer.
set hold_floor 5.0
lassign [summary before] setup hold electrical

# HOLD CELLS AT THE SRAM INPUTS
# The repair after placement pads SRAM inputs against ideal clocks, which
# the SRAM branch of the tree makes needless. Where an input has more than
# one hold cell and keeps 20 ps above the floor for each cell taken out,
# all but the one next to the SRAM come out.
set block [ord::get_db_block]
proc input_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}
set surplus {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "clk" || [$iterm getNet] eq "NULL"} continue
    set chain {}
    set net [$iterm getNet]
    while {1} {
      set driver [input_driver $net]
      if {$driver eq "NULL" || ![string match hold* [[$driver getInst] getName]]} break
      lappend chain [[$driver getInst] getName]
      set net [[[$driver getInst] findITerm A] getNet]
    }
    if {[llength $chain] < 2} continue
    set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_min]
    if {$slack > $hold_floor + 20.0 * ([llength $chain] - 1)} {
      lappend surplus {*}[lrange $chain 1 end]
    }
  }
}
report_checks -path_delay max -scene slow -group_path_count 10 > $out/setup_before.txt
report_checks -path_delay min -scene fast -group_path_count 10 > $out/hold_before.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical_before.txt
set report [open $out/eco.txt w]
puts $report "before_setup_wns_ps [format %.1f $setup]"
puts $report "before_hold_wns_ps [format %.1f $hold]"
puts $report "before_electrical $electrical"

# PORT REGISTERS ON DEEP SKEW
# Sign-off holds the registers at the ports to 5% of the period around
# their mean clock arrival. A lane register that ends a scan chain and sits
# behind more than one skew buffer (LANE_SKEW_BUFFERS) was 37 ps late, so it
# moves to the output of the first buffer of its chain.
proc drives_port {net {levels 4}} {
  if {$net eq "NULL"} { return 0 }
  if {[llength [$net getBTerms]]} { return 1 }
  if {$levels == 0} { return 0 }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![string match BUF* [[[$iterm getInst] getMaster] getName]]} continue
    if {[drives_port [[[$iterm getInst] findITerm Y] getNet] [expr {$levels - 1}]]} { return 1 }
  }
  return 0
}
set early {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL" || ![regexp {^clk_lane_skew[0-9]+_[0-9]+$} [$clock_net getName]]} continue
  set si_net [[$inst findITerm SI] getNet]
  if {![drives_port [[$inst findITerm QN] getNet]] && ($si_net eq "NULL" || [llength [$si_net getBTerms]] == 0)} continue
  lappend early $inst
}

# FILTER REGISTER FANOUT
# A register of the filter pipeline (the lanes, the OBMC blender and the
# window sequencer's control, stages 5 to 12) drives at most 24 sinks.
# Synthesis can map a copy onto more, so the loads beyond the nearest 16 go
# behind a buffer.
set max_sinks 24
set wide {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {^(g_lane\[[0-9]+\]\.u_lane|u_obmc|u_window_seq)\.} $name]} continue
  if {![regexp {_s([0-9][0-9])([^0-9]|$)} $name -> stage] || [scan $stage %d] < 5 || [scan $stage %d] > 12} continue
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} continue
  set sinks [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr sinks }
  }
  if {$sinks > $max_sinks} { lappend wide $inst }
}
puts "eco: [llength $wide] filter registers over $max_sinks sinks"

# SHIFT MODE
# The flow times the functional mode only. Paths that only the shift mode
# times, such as test mode's bypass of the reset synchronizer into the port
# gates, are mended here when a shift session of their own found them short
# (SHIFT_SETUP_WNS).
set shift_setup [expr {[info exists ::env(SHIFT_SETUP_WNS)] ? $::env(SHIFT_SETUP_WNS) : 0.0}]
puts $report "before_shift_setup_wns_ps $shift_setup"

if {$setup >= 0 && $hold >= $hold_floor && $electrical == 0 && [llength $surplus] == 0 && [llength $early] == 0 && [llength $wide] == 0
    && $shift_setup >= 0} {
  puts $report "changed 0"
  close $report
  puts "eco: nothing to mend"
  exit 0
}

# REPAIR
# Fillers come out so that new cells find room, and every net whose pins
# change is routed again, globally first.
set_dont_use $::env(DONT_USE_CELLS)
set_opt_config {*}$::env(REPAIR_CONFIG)
remove_fillers
global_route -start_incremental
if {[llength $surplus]} {
  remove_buffers {*}$surplus
  puts $report "sram_hold_cells_removed [llength $surplus]"
  puts "eco: [llength $surplus] surplus hold cells at SRAM inputs taken out"
}
# Sign-off also counted a neighbour of the register that ends the chain, on
# the same clock net, so every register of that net moves, and the buffers
# that it leaves without load come out.
set moved 0
set deep_nets {}
foreach inst $early {
  set net_name [[[$inst findITerm CLK] getNet] getName]
  if {$net_name ni $deep_nets} { lappend deep_nets $net_name }
}
foreach net_name $deep_nets {
  set deep [$block findNet $net_name]
  set net $deep
  set buffers {}
  while {[regexp {^clk_lane_skew[0-9]+_[0-9]+$} [$net getName]]} {
    set driver [input_driver $net]
    lappend buffers [$driver getInst]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  foreach clock_pin [$deep getITerms] {
    if {![$clock_pin isInputSignal]} continue
    $clock_pin disconnect
    $clock_pin connect $net
    incr moved
  }
  foreach buffer $buffers {
    set output [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }
  puts "eco: the registers of $net_name moved to [$net getName]"
}
if {[llength $early]} {
  puts $report "port_registers_moved $moved"
}
foreach inst $wide {
  lassign [$inst getLocation] x y
  set loads {}
  foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] load_x load_y
    lappend loads [list [expr {abs($load_x - $x) + abs($load_y - $y)}] [$iterm getInst] [[$iterm getMTerm] getName]]
  }
  set far [lrange [lsort -integer -index 0 $loads] 16 end]
  # Instance names keep their escaped brackets, as get_pins wants them.
  set pins [lmap load $far { get_pins "[[lindex $load 1] getName]/[lindex $load 2]" }]
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins $pins
  puts "eco: [llength $far] loads of [$inst getName] behind a buffer"
}
if {[llength $wide]} {
  puts $report "filter_registers_buffered [llength $wide]"
}
if {$electrical} {
  repair_design
}
if {$setup < 0 || [llength $wide]} {
  repair_timing -setup -setup_margin 2
}
if {$shift_setup < 0} {
  set ::env(SIGNOFF_MODE) shift
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  # With a margin of 2 ps the reset bypass into cmd_ready of release 1.2
  # came out at +3.7 ps by our timer, so these paths keep 20 ps in hand.
  repair_timing -setup -setup_margin 20
  unset ::env(SIGNOFF_MODE)
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  puts "eco: shift mode setup mended from $shift_setup ps"
}

# HOLD AT THE INPUT PORTS
# An input whose hold paths fall below the floor gets one buffer behind its
# port buffer, shared by all its loads. The repair pads every load instead:
# it put 563 cells on the 13 endpoints below 5 ps, on AXI read data, each
# bit of which feeds 15 beat buffer entries.
set padded {}
foreach path_end [find_timing_paths -path_delay min -scenes fast -slack_max $hold_floor -group_path_count 10000 -endpoint_path_count 1] {
  set start [get_full_name [get_property $path_end startpoint]]
  if {[string first / $start] < 0 && $start ni $padded} { lappend padded $start }
}
foreach port $padded {
  set port_buffer [[lindex [[[$block findBTerm $port] getNet] getITerms] 0] getInst]
  if {![string match BUF* [[$port_buffer getMaster] getName]]} continue
  # The port buffer is kept untouched, so the new one takes its loads.
  set net [get_nets [string map {[ \\[ ] \\]} [[[$port_buffer findITerm Y] getNet] getName]]]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins -of_objects $net -filter "direction == input"]
}
puts "eco: [llength $padded] input ports padded"

# The D nets that the earlier repairs kept (HOLD_KEEP_D_NETS) are released,
# so that the hold misses of registers with setup to spare are mended there.
if {[info exists ::env(HOLD_KEEP_D_NETS)]} {
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || ![string match $::env(HOLD_KEEP_D_NETS) [$inst getName]]} continue
    set net [[$inst findITerm D] getNet]
    if {$net ne "NULL"} { $net setDoNotTouch 0 }
  }
}
if {[worst_slack -min -scene fast] < $hold_floor} {
  repair_timing -hold -hold_margin $hold_floor
}
detailed_placement
global_route -end_incremental
detailed_route -output_drc $out/eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(ECO_ODB)

# RESULT
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/eco.spef
read_spef $out/eco.spef
lassign [summary after] setup hold electrical
puts $report "after_setup_wns_ps [format %.1f $setup]"
puts $report "after_hold_wns_ps [format %.1f $hold]"
puts $report "after_electrical $electrical"
puts $report "changed 1"
close $report
