# One session a corner and mode, as sign-off times the layout.
set ::env(SIGNOFF_MODE) $::env(MODE)
source [file join [file dirname [info script]] timing_setup.tcl]
set out $::env(OUT)
file mkdir $out
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# SUMMARY
set summary [open $out/summary.tsv w]
puts $summary "figure\tvalue"
puts $summary "setup_wns_ps\t[format %.2f [worst_slack -max]]"
puts $summary "setup_tns_ps\t[format %.2f [total_negative_slack -max]]"
puts $summary "hold_wns_ps\t[format %.2f [worst_slack -min]]"
puts $summary "hold_tns_ps\t[format %.2f [total_negative_slack -min]]"
close $summary
report_checks -path_delay max -group_path_count 5 > $out/setup_paths.txt
report_checks -path_delay min -group_path_count 5 > $out/hold_paths.txt

# REGISTER ENDPOINTS
# Worst setup and hold slack at the data pins of every register.
set endpoints [open $out/endpoints.tsv w]
puts $endpoints "register\tpin\tsetup_ps\thold_ps"
foreach pin [all_registers -data_pins] {
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  if {$setup eq "" || $setup > 1e20} continue
  puts $endpoints "[get_full_name [$pin instance]]\t[get_property $pin name]\t[format %.2f $setup]\t[format %.2f $hold]"
}
close $endpoints

# CLOCK PINS
# Latency is midway between the early and late arrival of the rising edge.
set clock_pins [open $out/clock_pins.tsv w]
puts $clock_pins "pin\tkind\tclock\tlatency_ps\tslew_ps"
foreach pin [get_pins -hierarchical *] {
  if {![get_property $pin is_register_clock] && ![get_property $pin is_clock]} continue
  if {[get_property $pin direction] ne "input"} continue
  set cell [get_property [$pin instance] ref_name]
  if {[string match fakeram* $cell]} {
    set kind macro
  } elseif {[string match ICG* $cell]} {
    set kind gate
  } elseif {[get_property $pin is_register_clock]} {
    set kind register
  } else {
    set kind tree
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq ""} continue
  set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
  puts $clock_pins "[get_full_name $pin]\t$kind\t[join $clocks ,]\t[format %.2f [expr {($early + $late) / 2}]]\t[format %.2f [get_property $pin slew_max]]"
}
close $clock_pins

# REGISTER FANOUT
# Sinks on the output net of each register, with its place.
set fanout [open $out/fanout.tsv w]
puts $fanout "register\tcell\tfanout\tx_um\ty_um"
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match SDFH* $master]} continue
  set net [[$inst findITerm QN] getNet]
  set sinks 0
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { incr sinks }
    }
    incr sinks [llength [$net getBTerms]]
  }
  lassign [$inst getLocation] x y
  puts $fanout "[$inst getName]\t$master\t$sinks\t[format %.3f [expr {$x / $dbu}]]\t[format %.3f [expr {$y / $dbu}]]"
}
close $fanout
# SRAM INPUTS
# Hold cells between each SRAM input pin and the register or gate behind it.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}
set sram_inputs [open $out/sram_inputs.tsv w]
puts $sram_inputs "pin\thold_cells"
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "clk"} continue
    set cells 0
    set net [$iterm getNet]
    while {$net ne "NULL"} {
      set driver [driver_of $net]
      if {$driver eq "NULL" || ![string match hold* [[$driver getInst] getName]]} break
      incr cells
      set net [[[$driver getInst] findITerm A] getNet]
    }
    puts $sram_inputs "[$inst getName]/[[$iterm getMTerm] getName]\t$cells"
  }
}
close $sram_inputs
puts "timing_report: $::env(MODE) $::env(CORNER) done"
