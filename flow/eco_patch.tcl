source [file join [file dirname [info script]] timing_setup.tcl]
source $::env(PATCH_TCL)
set out $::env(OUT)
set prefix $::env(ECO_PREFIX)
set block [ord::get_db_block]
set db [ord::get_db]

# The hold floor of the release's own ECO round, at FF.
set hold_floor 5.0

# Sign-off holds the scan enable and test mode nets to the slew limit in
# every mode, while the SDC holds them constant in func. The count and the
# repair of slew therefore run with that case analysis lifted.
set test_controls [get_ports {scan_en test_mode}]

proc violations {} {
  global test_controls
  unset_case_analysis $test_controls
  with_output_to_variable text { report_check_types -max_slew -max_capacitance -max_fanout -violators }
  set_case_analysis 0 $test_controls
  llength [regexp -all -inline -line {VIOLATED} $text]
}

proc summary {label} {
  set setup [worst_slack -max -scene slow]
  set hold [worst_slack -min -scene fast]
  set electrical [violations]
  puts "eco: $label setup WNS [format %.1f $setup] ps, hold WNS [format %.1f $hold] ps, $electrical electrical violations"
  list $setup $hold $electrical
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr count }
  }
  return $count
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Nets whose pins change lose their detailed wires, so that the router wires
# them again from their new pins.
set touched [dict create]
proc touch {net} {
  global touched
  if {$net ne "NULL"} { dict set touched [$net getName] $net }
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "[[$inst getMaster] getName] has no pin $pin" }
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
}

# START
# Every cell of the release keeps its place, which the end of the script
# checks against this record.
set start_place [dict create]
foreach inst [$block getInsts] {
  dict set start_place [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
lassign [summary before] setup_before hold_before electrical_before
set report [open $out/eco.txt w]
puts $report "before_setup_wns_ps [format %.1f $setup_before]"
puts $report "before_hold_wns_ps [format %.1f $hold_before]"
puts $report "before_electrical $electrical_before"

set_dont_use $::env(DONT_USE_CELLS)
set_opt_config {*}$::env(REPAIR_CONFIG)
remove_fillers
global_route -start_incremental

# SOURCES
# A cone input is a register's output, a port or an SRAM pin of the release.
# An input port that the release left unread gets its port buffer here.
set new_insts {}
set source_net [dict create]
foreach entry $eco_sources {
  lassign $entry label kind reference
  switch $kind {
    register {
      set inst [$block findInst $reference]
      if {$inst eq "NULL"} { error "no register $reference in the layout" }
      set iterm [$inst findITerm QN]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $label]
        $iterm connect $net
      }
    }
    port {
      set bterm [$block findBTerm $reference]
      if {$bterm eq "NULL"} { error "no port $reference in the layout" }
      set port_net [$bterm getNet]
      set buffer NULL
      foreach iterm [$port_net getITerms] {
        if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
          set buffer [$iterm getInst]
        }
      }
      if {$buffer eq "NULL"} {
        if {[llength [$port_net getITerms]]} { error "port $reference has loads but no port buffer" }
        set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] input_$label]
        [$buffer findITerm A] connect $port_net
        touch $port_net
        set net [odb::dbNet_create $block $label]
        [$buffer findITerm Y] connect $net
        set pin_box [[lindex [$bterm getBPins] 0] getBBox]
        dict set seed_place $buffer [list [$pin_box xMin] [$pin_box yMin]]
        lappend new_insts $buffer
      } else {
        set net [[$buffer findITerm Y] getNet]
      }
    }
    macro {
      lassign [split $reference /] inst_name pin
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} { error "no macro $inst_name in the layout" }
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL"} { error "macro pin $reference is open in the layout" }
    }
  }
  dict set source_net $label $net
}

proc patch_net {label} {
  global block source_net
  if {[dict exists $source_net $label]} { return [dict get $source_net $label] }
  set net [$block findNet $label]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $label]
  }
  return $net
}

# CELLS
# Gates come in under names of the patch, registers under their RTL names.
# A register is made a scan flop of the same drive, as at the floorplan.
foreach entry $eco_cells {
  lassign $entry name master connections
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  if {$inst eq "NULL"} { error "cannot create $name as $master" }
  foreach {pin label} $connections {
    [$inst findITerm $pin] connect [patch_net $label]
  }
  lappend new_insts $inst
}

set new_flops {}
foreach entry $eco_flops {
  lassign $entry name master d_label qn_label clock
  if {![regexp {^DFFHQN(x[0-9])_ASAP7_75t_([A-Z]+)$} $master -> drive vt]} {
    error "register $name is a $master"
  }
  # The layout keeps the brackets of register names escaped, as read from
  # the netlist.
  set name [string map {[ \\[ ] \\]} $name]
  set inst [odb::dbInst_create $block [$db findMaster SDFH${drive}_ASAP7_75t_$vt] $name]
  if {$inst eq "NULL"} { error "cannot create register $name" }
  [$inst findITerm D] connect [patch_net $d_label]
  [$inst findITerm QN] connect [patch_net $qn_label]
  lappend new_insts $inst
  lappend new_flops [list $inst $clock]
}

# CHANGED REGISTERS
# Each takes its D from the patch. What fed it before is swept below.
set orphans {}
foreach entry $eco_targets {
  lassign $entry name label
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "no register $name in the layout" }
  set iterm [$inst findITerm D]
  lappend orphans [$iterm getNet]
  connect $inst D [patch_net $label]
}

# SWEEP
# Gates that drive nothing any more go, and then the gates behind them.
set removed {}
set gone [dict create]
while {[llength $orphans]} {
  set net [lindex $orphans 0]
  set orphans [lrange $orphans 1 end]
  if {[dict exists $gone $net] || [load_count $net]} continue
  set driver [driver_of $net]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[regexp {^(SDF|DFF|ICG|DHL|DLL|TAPCELL|fakeram)} [$master getName]]} continue
    set live 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [load_count [$iterm getNet]]} { set live 1 }
    }
    if {$live} continue
    foreach iterm [$inst getITerms] {
      set input_net [$iterm getNet]
      if {$input_net ne "NULL" && [$iterm isInputSignal]} {
        touch $input_net
        lappend orphans $input_net
      }
    }
    lappend removed "[$inst getName] [$master getName]"
    odb::dbInst_destroy $inst
  }
  dict unset touched [$net getName]
  dict set gone $net 1
  odb::dbNet_destroy $net
}
puts "eco: [llength $new_insts] cells added, [llength $removed] swept"

# SOURCES NEAR THEIR LOADS
# A register or port that the release buffered has several equal nets, the
# outputs of the release's buffers behind it. Each
# new load takes the one whose driver is nearest, which keeps the new cells
# off the long nets.
proc equal_nets {net} {
  global new_names
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[dict exists $new_names [$inst getName]]} continue
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && $output ni $nets} { lappend nets $output }
    }
  }
  return $nets
}

# FIRST PLACES
# A new cell starts at the centre of the placed cells that it connects to,
# pass by pass, so that cells deep in the cone follow their neighbours.
set place [dict create]
if {[info exists seed_place]} { set place $seed_place }
set new_names [dict create]
foreach inst $new_insts { dict set new_names [$inst getName] 1 }
for {set pass 0} {$pass < 32} {incr pass} {
  set progress 0
  foreach inst $new_insts {
    if {[dict exists $place $inst]} continue
    set points {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      if {[$iterm isInputSignal]} {
        set driver [driver_of $net]
        set others [expr {$driver eq "NULL" ? {} : [list $driver]}]
      } else {
        set others [lsearch -all -inline -not -exact [$net getITerms] $iterm]
      }
      foreach other $others {
        set neighbour [$other getInst]
        if {[dict exists $new_names [$neighbour getName]]} {
          if {[dict exists $place $neighbour]} { lappend points [dict get $place $neighbour] }
        } else {
          lappend points [centre $neighbour]
        }
      }
    }
    if {[llength $points]} {
      set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
      set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
      dict set place $inst [list $x $y]
      incr progress
    }
  }
  if {!$progress} break
}
foreach inst $new_insts {
  if {![dict exists $place $inst]} { error "no connected cell places [$inst getName]" }
  lassign [dict get $place $inst] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

foreach entry $eco_sources {
  lassign $entry label kind reference
  set net [dict get $source_net $label]
  set choices [equal_nets $net]
  if {[llength $choices] < 2} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![dict exists $new_names [$inst getName]] || ![$iterm isInputSignal]} continue
    set best $net
    set best_distance inf
    foreach choice $choices {
      set driver [driver_of $choice]
      if {$driver eq "NULL"} continue
      set reach [distance [centre [$driver getInst]] [centre $inst]]
      if {$reach < $best_distance} {
        set best $choice
        set best_distance $reach
      }
    }
    if {$best ne $net} {
      connect $inst [[$iterm getMTerm] getName] $best
    }
  }
}

# CLOCK, SCAN ENABLE AND CHAIN
# Each new register takes the clock leaf of a register of the release nearby,
# on the same clock gate or on none, whose arrival lies within 15 ps of the
# mean arrival at both corners. Some of them sit on port paths, whose
# registers must be clocked near the mean, and the rest then keep their skew
# to them small. A leaf takes at most six new registers, so that its slew
# stays as built.
proc clock_source {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} { return [$inst getName] }
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} break
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc leaf_arrival {inst corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 "[$inst getName]/CLK" }
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no clock arrival at [$inst getName]/CLK: $text"
  }
  expr {($early + $late) / 2.0}
}

proc nearest {insts point} {
  set best NULL
  set best_distance inf
  foreach inst $insts {
    set reach [distance [centre $inst] $point]
    if {$reach < $best_distance} {
      set best $inst
      set best_distance $reach
    }
  }
  return $best
}

set flop_sum_x 0
set flop_sum_y 0
foreach entry $new_flops {
  lassign [centre [lindex $entry 0]] x y
  incr flop_sum_x $x
  incr flop_sum_y $y
}
set middle [list [expr {$flop_sum_x / max(1, [llength $new_flops])}] [expr {$flop_sum_y / max(1, [llength $new_flops])}]]
set reach_limit [expr {60 * [$block getDbUnitsPerMicron]}]
set mean [dict create fast [mean_clock_arrival clk fast] slow [mean_clock_arrival clk slow]]
set leaf_ok [dict create]
set candidates [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [dict exists $new_names [$inst getName]]} continue
  if {[distance [centre $inst] $middle] > $reach_limit} continue
  set leaf [[$inst findITerm CLK] getNet]
  if {![dict exists $leaf_ok $leaf]} {
    set ok 1
    foreach corner {fast slow} {
      if {abs([leaf_arrival $inst $corner] - [dict get $mean $corner]) > 15.0} { set ok 0 }
    }
    dict set leaf_ok $leaf $ok
  }
  if {[dict get $leaf_ok $leaf]} {
    dict lappend candidates [clock_source $leaf] $inst
  }
}

set leaf_added [dict create]
foreach entry $new_flops {
  lassign $entry inst clock
  if {![dict exists $candidates $clock]} { error "no register near the patch is clocked from $clock near the mean arrival" }
  set open {}
  foreach candidate [dict get $candidates $clock] {
    set leaf [[$candidate findITerm CLK] getNet]
    if {![dict exists $leaf_added $leaf] || [dict get $leaf_added $leaf] < 6} { lappend open $candidate }
  }
  set neighbour [nearest $open [centre $inst]]
  if {$neighbour eq "NULL"} { error "every clock leaf near the patch is full: [dict size $leaf_ok] leaves seen, [llength [lsearch -all [dict values $leaf_ok] 1]] near the mean, [dict size $leaf_added] used" }
  set leaf [[$neighbour findITerm CLK] getNet]
  dict incr leaf_added $leaf
  connect $inst CLK $leaf
}
puts "eco: new registers on [dict size $leaf_added] clock leaves of [llength [lsearch -all [dict values $leaf_ok] 1]] near the mean"

# The new registers take their scan enable from buffers of their own, one
# for each group of at most eight neighbours, each fed from the nearest net
# of the scan enable tree. One buffer for all 45 broke the slew limit.
set all_candidates [concat {*}[dict values $candidates]]
set remaining [lmap entry $new_flops { lindex $entry 0 }]
set group_index 0
while {[llength $remaining]} {
  set seed [lindex [lsort -command {apply {{a b} {
    lassign [centre $a] xa ya
    lassign [centre $b] xb yb
    expr {$xa + $ya - $xb - $yb}
  }}} $remaining] 0]
  set group {}
  while {[llength $group] < 8 && [llength $remaining]} {
    set next [nearest $remaining [centre $seed]]
    lappend group $next
    set remaining [lsearch -all -inline -not -exact $remaining $next]
  }
  set sum_x 0
  set sum_y 0
  foreach inst $group {
    lassign [centre $inst] x y
    incr sum_x $x
    incr sum_y $y
  }
  set point [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
  set feeder [nearest $all_candidates $point]
  set buffer [odb::dbInst_create $block [$db findMaster BUFx4f_ASAP7_75t_L] ${prefix}_scan_enable_buffer_$group_index]
  connect $buffer A [[$feeder findITerm SE] getNet]
  set enable [odb::dbNet_create $block ${prefix}_scan_enable_$group_index]
  [$buffer findITerm Y] connect $enable
  $buffer setLocation {*}$point
  $buffer setPlacementStatus PLACED
  lappend new_insts $buffer
  dict set new_names [$buffer getName] 1
  foreach inst $group {
    connect $inst SE $enable
  }
  incr group_index
}
puts "eco: $group_index scan enable buffers"

if {[llength $new_flops]} {
  set anchor [nearest [dict get $candidates [lindex $new_flops 0 1]] $middle]
  set chain_net [[$anchor findITerm SI] getNet]
  set remaining [lmap entry $new_flops { lindex $entry 0 }]
  set point [centre [[driver_of $chain_net] getInst]]
  set order {}
  while {[llength $remaining]} {
    set next [nearest $remaining $point]
    lappend order $next
    set remaining [lsearch -all -inline -not -exact $remaining $next]
    set point [centre $next]
  }
  foreach inst $order {
    connect $inst SI $chain_net
    set chain_net [[$inst findITerm QN] getNet]
  }
  connect $anchor SI $chain_net
  puts "eco: [llength $order] registers join the scan chain ahead of [$anchor getName]"
}

# LEGALIZE
# Only the new cells move. Every cell of the release is locked meanwhile.
proc legalize {} {
  global block start_place
  set statuses [dict create]
  foreach inst [$block getInsts] {
    if {[dict exists $start_place [$inst getName]]} {
      dict set statuses $inst [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for {inst status} $statuses {
    $inst setPlacementStatus $status
  }
}

# Repair nudges neighbours aside to make room for a larger new cell. Those
# of the release go back to their places, and the legalizer then finds room
# for the new cell elsewhere.
proc restore_moved {} {
  global block start_place
  set count 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_place $name]} continue
    lassign [dict get $start_place $name] location orient
    if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
      $inst setOrient $orient
      $inst setLocation {*}$location
      incr count
    }
  }
  return $count
}

proc moved_count {} {
  global block start_place
  set count 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_place $name] && [lindex [dict get $start_place $name] 0] ne [$inst getLocation]} { incr count }
  }
  return $count
}

legalize
puts "eco: moved after the first legalize [moved_count]"
foreach name [dict keys $touched] {
  set net [dict get $touched $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [dict size $touched] nets rewired"
global_route -end_incremental
detailed_route -output_drc $out/eco_drc_1.rpt -verbose 1

proc refresh_parasitics {round} {
  global out platform
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out/round_$round.spef
  read_spef $out/round_$round.spef
  report_checks -path_delay max -scene slow -group_path_count 5 -fields {fanout cap slew} > $out/round_${round}_setup.txt
  report_checks -path_delay min -scene fast -group_path_count 5 -fields {fanout cap slew} > $out/round_${round}_hold.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/round_${round}_electrical.txt
}

# REPAIR
# Timing and hold are mended on the routed wires. Cells of the release are
# kept as they are, so repair adds buffers and sizes only new cells.
set round 1
refresh_parasitics $round
lassign [summary "round $round"] setup hold electrical
while {($setup < 0 || $hold < $hold_floor || $electrical) && $round < 3} {
  incr round
  set new_cells [get_cells [lmap inst [$block getInsts] {
    expr {[dict exists $start_place [$inst getName]] ? [continue] : [$inst getName]}
  }]]
  set_dont_touch [get_cells *]
  unset_dont_touch $new_cells
  global_route -start_incremental
  if {$electrical} {
    unset_case_analysis $test_controls
    repair_design
    set_case_analysis 0 $test_controls
  }
  puts "eco: moved after repair_design [moved_count]"
  if {$setup < 0} { repair_timing -setup -setup_margin 20 {*}$::env(ECO_SETUP_REPAIR_ARGS) }
  puts "eco: moved after setup repair [moved_count]"
  if {$hold < $hold_floor} { repair_timing -hold -hold_margin $hold_floor {*}$::env(ECO_HOLD_REPAIR_ARGS) }
  puts "eco: moved after hold repair [moved_count], [restore_moved] put back"
  legalize
  puts "eco: moved after legalize [moved_count]"
  global_route -end_incremental
  detailed_route -output_drc $out/eco_drc_$round.rpt -verbose 1
  unset_dont_touch [get_cells *]
  refresh_parasitics $round
  lassign [summary "round $round"] setup hold electrical
}

# FINISH
set channel [open $out/eco_drc_$round.rpt]
set drc_markers [regexp -all {violation type} [read $channel]]
close $channel
filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(ECO_ODB)

# CHANGES AGAINST THE RELEASE
set added {}
set moved {}
set resized {}
set present [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set present $name 1
  set master [[$inst getMaster] getName]
  if {[regexp {^(FILLER|DECAP|TAPCELL)} $master]} continue
  if {![dict exists $start_place $name]} {
    lappend added "$name $master"
    continue
  }
  lassign [dict get $start_place $name] location orient start_master
  if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} { lappend moved $name }
  if {$start_master ne $master} { lappend resized "$name $start_master $master" }
}
set fill_removed 0
dict for {name entry} $start_place {
  if {![dict exists $present $name] && [regexp {^(FILLER|DECAP)} [lindex $entry 2]]} { incr fill_removed }
}
foreach {file lines} [list added.txt $added removed.txt $removed moved.txt $moved resized.txt $resized] {
  set channel [open $out/$file w]
  if {[llength $lines]} { puts $channel [join $lines \n] }
  close $channel
}
puts $report "cells_added [llength $added]"
puts $report "cells_removed [llength $removed]"
puts $report "cells_moved [llength $moved]"
puts $report "cells_resized [llength $resized]"
puts $report "fill_removed $fill_removed"
puts $report "router_violations $drc_markers"
puts $report "repair_rounds [expr {$round - 1}]"
puts $report "after_setup_wns_ps [format %.1f $setup]"
puts $report "after_hold_wns_ps [format %.1f $hold]"
puts $report "after_electrical $electrical"
close $report
puts "eco: [llength $added] cells added, [llength $removed] removed, [llength $moved] moved, [llength $resized] resized"
