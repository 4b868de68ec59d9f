# Sorts the hold cells of a layout by the worst hold path through each: from
# an input port, to an output port, into or out of an SRAM, or between
# registers. A path between registers counts by where its two ends are
# clocked (the same leaf net, the same clock gate, or different gates, a
# gated against an ungated branch included), and separately when it ends on a
# scan input or a scan enable.
source [file join [file dirname [info script]] timing_setup.tcl]
set out $::env(OUT)
file mkdir $out
set block [ord::get_db_block]

proc is_hold_cell {inst} {
  return [string match hold* [$inst getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# CLOCK GATE OF A REGISTER
# The first clock gate met on the way back from the clock pin, or the root.
set gate_of_net [dict create]
proc clock_gate {iterm} {
  global gate_of_net
  set net [$iterm getNet]
  set seen {}
  while {$net ne "NULL"} {
    set name [$net getName]
    if {[dict exists $gate_of_net $name]} {
      set gate [dict get $gate_of_net $name]
      break
    }
    lappend seen $name
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      set gate root
      break
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set gate [$inst getName]
      break
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set gate "[$inst getName] (no input A)"
      break
    }
    set net [$input getNet]
  }
  if {$net eq "NULL"} { set gate unknown }
  foreach name $seen { dict set gate_of_net $name $gate }
  return $gate
}

# CLASS OF A HOLD CELL
# From the worst hold path through the cell's output.
proc instance_of {pin_name} {
  global block
  return [$block findInst [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]]
}

proc classify {inst} {
  set name "[$inst getName]/Y"
  set pin [get_pins -quiet [string map {[ \\[ ] \\] * \\* ? \\?} $name]]
  if {$pin eq ""} { return "no timer pin" }
  set paths [find_timing_paths -path_delay min -through $pin]
  if {[llength $paths] == 0} { return untimed }
  set path [lindex $paths 0]
  set start_name [get_full_name [get_property $path startpoint]]
  set end_name [get_full_name [get_property $path endpoint]]
  if {[string first / $end_name] < 0} { return output_port }
  if {[string first / $start_name] < 0} { return input_port }
  set end_inst [instance_of $end_name]
  set start_inst [instance_of $start_name]
  if {$end_inst eq "NULL" || $start_inst eq "NULL"} { return "instance not found" }
  if {[[$end_inst getMaster] isBlock]} { return sram_input }
  if {[[$start_inst getMaster] isBlock]} { return sram_output }
  set end_pin [string range $end_name [expr {[string last / $end_name] + 1}] end]
  set start_clock [$start_inst findITerm CLK]
  set end_clock [$end_inst findITerm CLK]
  if {$start_clock eq "NULL" || $end_clock eq "NULL"} { return "other endpoint" }
  set prefix [expr {$end_pin eq "SI" ? "scan_" : $end_pin eq "SE" ? "scan_enable_" : ""}]
  if {[$start_clock getNet] eq [$end_clock getNet]} { return ${prefix}same_leaf }
  if {[clock_gate $start_clock] eq [clock_gate $end_clock]} { return ${prefix}same_gate }
  return ${prefix}across_gates
}

# HOLD CELLS
set cells 0
set counts [dict create]
set table [open $out/hold_cells.tsv w]
puts $table "cell\tmaster\tclass"
foreach inst [$block getInsts] {
  if {![is_hold_cell $inst]} continue
  incr cells
  set class [classify $inst]
  dict incr counts $class
  puts $table "[$inst getName]\t[[$inst getMaster] getName]\t$class"
}
close $table

set summary [open $out/hold_classes.txt w]
puts $summary [format "%-40s %7s" class cells]
foreach class [lsort [dict keys $counts]] {
  puts $summary [format "%-40s %7d" $class [dict get $counts $class]]
}
puts $summary [format "%-40s %7d" total $cells]
close $summary
puts "hold_cells: $cells hold cells sorted"
